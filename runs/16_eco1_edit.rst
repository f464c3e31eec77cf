Run 16: eco1 as a hand edit of the routed base
==============================================

The third attempt at eco1 writes the change by hand against the base netlist of run 10 (``f59006a``) instead of
copying resynthesized cones. The RTL change now leaves the neighbor store's registers as they are and masks
each neighbor where the parser reads them (``eco/eco1/rtl.patch``, ``eco/README.rst``). The edit is
``eco/eco1/edit.tcl``, which the layout step sources in place of a generated patch. The step places each new
cell beside its loads with every base cell locked, lets base cells give way only within 3 um of a new cell
that is further than that from its target, and repairs the new cells before any base cell (``flow/eco.tcl``).
Each figure below comes from ``make eco1 THREADS=4`` on a copy of the run 10 base, then ``make REV=eco1
equiv-final THREADS=4``. The revision's full sign-off and own checks are those of runs 17 and 19.

RTL change
----------

Synthesis of the base removed bits 0 to 20 of ``left_record`` and ``top_record``, which the base reads only
through the registered increments. The left neighbor's fields come from ``snapshot``, which the same advance
loads with the same bits, and the top neighbor's layer flag and ``mb_type`` condition follow from the
registered sums once the left neighbor's part is known. The top neighbor's magnitudes have no other source
once the next column's word is read, so the change adds one register of four bits per engine,
``top_mvd_increments``, loaded at each advance with the increments of the top magnitudes alone. The first
version of this RTL (``effde26``) read ``top_record[20:9]`` instead, which cost 48 restored flops with their
load logic.

On the patched RTL, the 12 eco1 runs of the testbench pass (``signoff run signoff/dingle_ed-eco1.toml --only
design,bench,coverage,mutants -j 3``), and the draw catches 26 of 30 mutants (all) and 17 of 20 (control), with
every survivor outside the change, as in the base's draw. The new cases ``neighbor_layer`` and ``left_mvd`` fail
on the base RTL (17 of 17 and 12 of 12 slices wrong). No mutant of the draw fell in the new logic, so 33
mutants of the new equations were also written by hand and run over the 12 runs as a scratch sweep, which is
not a project check. All 33 were caught.

The edit
--------

The edit finds every register by its RTL name and every pin that moves by walking from a register's output
past its own hold loop, with a loop over the engines. Nothing is removed from the base. The new flops take
the clock leaf, enable and hold nets of ``top_record[21]`` and join its scan chain. Their inputs are the top
operand terms of the base's mvd adder, found by query. The parser's ``layer`` register is the last select of
every result. Each result is formed for both layer values from the neighbor registers, and the layer, taken
through a buffer of its own, chooses between them in one gate in front of the base pin.

.. list-table:: Cells of the edit, each engine
   :header-rows: 1

   * - Part
     - Cells
   * - ``top_mvd_increments`` flops, enable muxes, magnitude compares, inverters of the adder terms
     - 24
   * - mvd increment selects, two candidates a bit and the layer's gate
     - 26
   * - left neighbor's magnitude compares with 3 and 32
     - 10
   * - per-neighbor bits of the increments
     - about 9
   * - ``mb_type`` candidates
     - about 9
   * - match nets, coded-block-flag availability, buffers and inverters on the flops
     - about 21
   * - total, four engines
     - 397, with 16 flops and 168 base pins reconnected

The equivalence checker proved the base netlist with the edit applied equal to the patched RTL before layout,
and the routed revision after it (``tools/excerpts/eco1_equiv.txt``): 264 outputs and 1,424 macro pins
compared, with scan held off, in 37 and 30 s. An edit with the two ``mb_type`` candidates swapped gave no
proof, and the rule stops the layout then.

Layout
------

.. code-block:: text

   eco1 edit: 397 cells (16 flops), 397 nets, 168 pins reconnected
   eco eco1: 128 ends miss after the last repair round
   eco eco1: added 397 removed 0 resized 0 moved 257

.. list-table:: Forms of the edit, each laid out
   :header-rows: 1

   * - Form
     - Cells
     - Setup in the flow's final report
   * - ``effde26`` RTL, 48 restored flops, kept pair then select (``6dc8bde``)
     - 397
     - -164.8 ps (sign-off's slack check on that build read -19.1 ps)
   * - four-flop RTL, selects read straight from the flops (``8cea033``)
     - 349
     - -313 ps
   * - per-layer candidates and the layer last (``416a3cb``)
     - 377
     - -134.4 ps
   * - the same with the flops read through inverters of their own (``2861adb``, kept)
     - 397
     - -109.3 ps

Sign-off's timing differs from the flow's here. On the build of the kept form, ``signoff run
signoff/dingle_ed-eco1.toml --only slack,goals,frozen -j 6`` gave:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 303 s
           note: clock_tree: frozen.except allows 16 changes
   PASS  slack        42 of 42 items passed, 552 s
   ERROR goals        1 of 4 items passed, 0 s
           fail cells_changed: 397 (at most 300)
   figures: period_ns=0.9009 setup_slack_ns=0.026348 hold_slack_ns=0.009097 cells_changed=397

The goals check's two errors name figures that the checks left out by ``--only`` measure
(``bench_cycles_per_bin``, ``die_area_um2``). So setup is met by 26.3 ps and hold by 9.1 ps at sign-off, while the flow's final report reads -109.3 ps, 135
ps worse, against 33 ps worse on the base. The flow gate, an own check that reads the flow's report, fails on
eco1 for that reason and is listed as open. The four-state, floorplan and scan-shift checks passed on the
same build (16 of 16 chains shift 1,203 pattern bits).

Hold stayed met in every form (+4.2 ps in the flow's report of the kept form), no base cell was resized, and
the repair's rounds that free base cells on failing paths changed nothing and were undone. The base reads
+51.6 ps in the same report and +84.7 ps at sign-off.

Cause
-----

The registered increments feed the context select of the same cycle, so the arithmetic decoder's state and
the context registers sit at the end of every path that the change touches. From the base's routed database,
those paths had 70 to 127 ps of slack from the ``increments`` flops. Any combinational masking needs two or
three gates from ``left_available``, ``snapshot[1]`` and ``increments[15:14]`` and one for the layer, about
200 ps in the flow's timing, and the weak flops add clock-to-output delay once the new gates load them.
Shallower forms take more cells: each gate level removed doubled the candidates it selects between. The
edit is therefore 97 cells over the limit of 300 in the form that comes closest to setup. A register
between the masking and the context select, loaded at each advance for both layer values, would close the
timing, but it moves the change back into the neighbor store, whose resynthesized cones made runs 11 and 13
large.
