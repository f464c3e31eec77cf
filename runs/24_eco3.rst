Run 24: eco3, the end-entry fix on the frozen base, and eco1 carrying it
=========================================================================

A fabric reset whose abort reaches an engine in the cycle in which it pushes a slice's end entry makes the
base engine push a second, aborted end entry (``doc/design_review.rst``, row 21). The test came first: the
base testbench gained ``end_reset``, played after ``reset_fabric``, which sweeps a fabric reset across the
push on every engine (``tb/README.rst``). ``eco3`` then makes the one RTL change that the fault needs on the
released base, and ``eco1`` carries the same change. The base was rebuilt with ``make gds`` (8 threads) at
commit ``d1ee1ef``, and its flow report reads setup +82.16 ps and hold +8.45 ps, as in release 1.1. Every
figure below comes from ``make eco3 THREADS=4`` and ``make eco1 THREADS=4`` on that build, the proofs, the
own checks on 2 threads, and one ``signoff run --record -j 8`` of each revision.

The sweep
---------

``end_reset`` plays slice 0 of its case alone on each engine, measures the end entry 421 ``clk`` cycles
after the header entry on both queues, and then asserts ``fabric_rst_n`` once for each offset from 28 cycles
before the end entry to 3 after it. Sign-off's bench (``--only design,bench``) gave these outcomes, the same
on every engine, ``A`` for an aborted end entry, ``N`` for a normal one and ``D`` for a normal end entry
followed by an aborted copy:

.. list-table::
   :header-rows: 1

   * - Design
     - Outcomes
     - Run ``reset_fabric``
   * - base, and eco1 of release 1.1
     - ``AAAAAAAAAAAAAAADNNNNNNNNNNNNNNNN``
     - fails, 12 errors, the first ``roi_q entry from engine 0, which has no slice: 285c0012...``
   * - eco2, unchanged
     - ``AAAAAAAAAAAAAAANNNNNNNNNNNNNNNNN``
     - passes
   * - eco3, and eco1 with the fix
     - ``AAAAAAAAAAAAAAANNNNNNNNNNNNNNNNN``
     - passes

The base's failure stays in its run. ``signoff/pending`` lists it in the bench, in the gate-level check on
the synthesized and the routed netlist (``--only gatesim -j 4`` on the rebuilt base: 22 of 24 items, these two
failing from every start), and in coverage and mutants, which sign-off does not judge while a run fails.

Cells
-----

Synthesis of eco3's RTL changes one net in each engine, the abort's override on its way to the state
register and ``aborted``. The patch that ``scripts/eco_patch.py`` generates from it has 4 cells an engine
(AND2, two inverters and AO221, 16 in all). The estimate before layout was 3 cells an engine, since the
override is a NAND2 of two base nets and the other term is driven by an inverter whose input can be read. The
hand edit ``eco/eco3/end_entry.tcl`` has that size: an AO21, an AND3 and a NAND2 an engine. A NAND4 in place
of the AND3 and NAND2 is among the kit's xp cells, which the design bars. eco1's edit sources the same file.

.. code-block:: text

   eco3 edit: 12 cells, 12 nets, 12 pins reconnected
   eco1 edit: 276 cells (24 flops), 276 nets, 88 pins reconnected
   eco eco3: new cells 0.49 um from their targets on average, 0.78 um at most, 0 past the window of 3.0 um, 0 base cells gave way
   eco eco3: added 12 removed 0 resized 0 moved 0
   eco eco1: new cells 0.91 um from their targets on average, 4.75 um at most, 28 past the window of 3.0 um, 214 base cells gave way
   eco eco1: added 276 removed 0 resized 0 moved 214

.. list-table:: Late-change size (limits: 300 cells added or resized, 1,000 moved)
   :header-rows: 1

   * - Revision
     - Added
     - Resized
     - Moved
   * - eco3
     - 12
     - 0
     - 0
   * - eco1, run 22
     - 264
     - 0
     - 214
   * - eco1, with the fix
     - 276
     - 0
     - 214

Neither layout step repaired an endpoint, since none missed after the change. A second ``make eco3`` gave a
byte-identical ``final.def`` and ``final.gds``, and peaked at 1.9 GB.

Proofs
------

The equivalence checker proved each edited base netlist equal to its patched RTL before the layout step, and
each routed netlist equal to it after (``tools/excerpts/eco3_equiv.txt``, ``tools/excerpts/eco1_equiv.txt``).

.. code-block:: text

   eco3 before layout: Verdict: EQUIVALENT (exit 0) ... 264 outputs and 1424 macro pins compared, 34.7 s
   eco3 after routing: Verdict: EQUIVALENT (exit 0) ... 264 outputs and 1424 macro pins compared, 84.1 s
   eco1 before layout: Verdict: EQUIVALENT (exit 0) ... 264 outputs and 1424 macro pins compared, 40.1 s
   eco1 after routing: Verdict: EQUIVALENT (exit 0) ... 264 outputs and 1424 macro pins compared, 64.5 s

Sign-off's own ``equiv`` check proved each final netlist equal to the revision's synthesized netlist too.

Timing
------

.. list-table:: Timing against the base
   :header-rows: 1

   * - Design
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Setup, sign-off (ps)
     - Hold, sign-off at FF (ps)
   * - base (run 23)
     - +82.16
     - +8.45
     - +84.7
     - +7.9
   * - eco3
     - +82.16
     - +8.45
     - +86.3
     - +7.9
   * - eco1, run 22
     - +82.2
     - +9.3
     - +86.5
     - +8.7
   * - eco1, with the fix
     - +82.16
     - +9.31
     - +86.3
     - +8.6

The flow's figures are those of its final report, which the flow gate reads. The new cells lie on no worst
path of either revision.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS dingle_ed-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dingle_ed-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their figures with ``--record`` (``runs/signoff.csv``), so their record check is not
applicable here. eco3's run used the bench as it stood before ``end_reset`` was merged, so its bench and
gate-level figures cover the other runs only. Its sources were rebuilt afterwards, and sign-off's bench
(``--only design,bench``) passed all 16 items with ``end_reset``. eco1's run used the merged bench, and its
bench and gate-level check passed ``end_reset`` on the RTL and on both netlists from every start. eco1's
sign-off peaked at 24.4 GB (``scripts/resources.py``, sampled every 5 s).

.. list-table::
   :header-rows: 1

   * - Check
     - eco3
     - eco1
   * - cells added or resized, moved (goals)
     - 12, 0
     - 276, 214
   * - frozen ports, pins, pin order, outline, clock tree, M8 and M9
     - unchanged
     - unchanged (its 24 new flops excepted)
   * - idle power (limit 15%)
     - 11.2% (2.885 of 25.651 mW)
     - 11.2% (2.888 of 25.705 mW)
   * - SLVT share (limit 25%)
     - 3.8%
     - 3.8%
   * - clock insertion at SS (limit 380 ps)
     - clk 287.0 ps, fabric_clk 167.9 ps
     - clk 287.0 ps, fabric_clk 167.9 ps
   * - static IR drop (limit 2%)
     - 1.31% VSS, 1.13% VDD
     - 1.31% VSS, 1.13% VDD
   * - power
     - 60.6 mW
     - 60.6 mW
   * - floorplan, flow gate, four-state, scan shift
     - pass, 16 of 16 chains
     - pass, 16 of 16 chains
   * - mutants (sign-off's draw)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.65%, 99.13%
     - 99.65%, 99.25%

Sign-off's draw on eco3 puts no mutant on the changed condition. Twenty mutants of it were drawn by hand
(``tests/mutants/eco3``, ``doc/verification.rst``): ``end_reset`` or the first part of ``reset_fabric``
catches the 12 that change an output, and the other 8 are equal to eco3, because an engine that waits in
``S_FINISH`` with two entries has always aborted its slice, which a k-induction proof shows.

Not run here
------------

The hand-off views of both revisions were built (``make views-eco3``, ``make views-eco1``) and not
compared with anything. The gate-level check with ``end_reset`` on eco3's netlists and on eco2's, and the
whole sign-off of the four designs in one tally, are release 1.2's (run 25).
