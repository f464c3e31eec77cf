Run 22: eco1 with the drop in the neighbor registers' own load muxes
=====================================================================

The fourth form of eco1 moves the masking of run 16 out of the paths into the context select. A neighbor of
the other layer is dropped in the neighbor store's registers, as a third load of their hold loops, in the
cycle in which the layer bin fires (``eco/eco1/rtl.patch``, ``eco/eco1/edit.tcl``, ``eco/README.rst``). Every
path into the context select then starts at a register, as in the base, with no new gate on it. Each figure
below comes from ``make eco1 THREADS=4`` on a copy of the released base build, then the routed proof and the
sign-off checks named in each section. The base database was not rebuilt.

Choice of the load cycle
------------------------

The drop can be written as the layer bin fires, with the bin inside its logic, or a cycle later from the
``layer`` register. The later cycle is too late for ``mvd_x`` and the luma pattern, whose first contexts are
formed in the cycle of a one-bin ``mb_type``. The base's routed database was timed in scratch with the flow's
setup (``flow/common.tcl``, final database and parasitics). The input of each engine's ``layer`` flop had
157.1 to 173.7 ps of slack, and the bin reached it at 850 to 872 ps with two cells left on the path. The
bin thus had about 150 ps to spare, room for an XNOR and two more gates ahead of the existing hold muxes,
and the drop is loaded in the cycle of the layer bin.

.. list-table:: Slack in the base's final report (engine 0), ps
   :header-rows: 1

   * - End
     - Slack
   * - ``layer`` D
     - 157.1
   * - ``left_available`` D, ``top_available`` D
     - 121.0, 117.1
   * - ``increments[7:0]`` D
     - 114.5 to 119.1
   * - ``increments[11:8]`` D (advance load through the adder)
     - 73.0 to 106.6
   * - ``increments[15:12]`` QN (paths into the context select)
     - 88.7 to 155.8

Cells
-----

The estimate was made per engine before any layout, with the first context of ``mb_type`` in two registers
and the top neighbor's increments in run 16's four flops. The first edit came to 268 cells, and its proof was stopped
after 7 minutes with the mvd increments and ``top_mvd_increments`` still open: those flops held the
complement of the RTL register. The kept edit loads them with the inverted increments, so they hold the values as the
RTL does, reads the high bits of the mvd increments through an OA222 of complements where their load muxes
read the complement, and selects the one kept neighbor from the XOR of the two layer flags, which needs no
second polarity of each layer compare.

.. list-table:: Cells of the edit, each engine
   :header-rows: 1

   * - Part
     - Estimate
     - Kept edit
   * - load condition, layer compares, top neighbor's layer, selects of the mvd increments
     - 10
     - 12
   * - drop of the availability bits and the 8 coded block pattern conditions (AOI21 in the hold loops)
     - 10
     - 10
   * - drop of the 4 mvd increment bits (AO222 and OA222 in the hold loops, inverters of the top increments)
     - 4
     - 6
   * - left neighbor's clamped magnitude compares from ``snapshot``
     - 8
     - 8
   * - top neighbor's clamped magnitude compares from the adder's top operand
     - 10
     - 10
   * - ``top_mvd_increments``: 4 flops and their OAI22 load muxes
     - 8
     - 8
   * - ``mb_type``: ROI counts, background counts on the AO32 of ``increments[13:12]``, ``roi_type_increment``
       (2 flops, 2 OAI22), one copied reader of candidate 1
     - 12
     - 12
   * - total, each engine
     - 62
     - 66
   * - total, four engines
     - 248
     - 264, with 24 flops and 76 base pins reconnected

Proofs
------

.. code-block:: text

   eco1 edit: 264 cells (24 flops), 264 nets, 76 pins reconnected
   before layout: Verdict: EQUIVALENT (exit 0) ... 264 outputs and 1424 macro pins compared, 38.9 s
   after routing: Verdict: EQUIVALENT (exit 0) ... 264 outputs and 1424 macro pins compared, 44.7 s

The proof before layout is ``make eco1``'s own gate, on 4 threads. The routed proof ran the recipe of
``make REV=eco1 equiv-final`` with the job file's thread count lowered from 8 to 3, because another run
shared the machine.

Layout
------

.. code-block:: text

   eco eco1: new cells 0.93 um from their targets on average, 4.75 um at most, 28 past the window of 3.0 um, 214 base cells gave way
   eco eco1: 0 ends miss after repair round 1
   eco eco1: added 264 removed 0 resized 0 moved 214

The flow's final report reads setup +29.94 ps and hold +4.07 ps, and the flow gate passes on the revision.
The worst path is the new one from the bin through ``left_differs`` (an XNOR of 75 ps under its load), a
select, the AO222 of ``increments[10]`` and the base's AO32 into the flop. A second ``make eco1`` after the
edit's last commit gave the same database.

.. list-table:: Timing against the base
   :header-rows: 1

   * - Design
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
   * - base (release build)
     - +51.62
     - +3.37
     - +84.7
     - +7.9
   * - eco1, run 16 form
     - -109.3
     - +4.2
     - +26.3
     - +9.1
   * - eco1, this form
     - +29.94
     - +4.07
     - +86.5
     - +8.7

Sign-off's slack, frozen and goals checks ran on this build (``signoff run signoff/dingle_ed-eco1.toml
--only slack,goals,frozen -j 3``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 342 s
           note: clock_tree: frozen.except allows 24 changes
   PASS  slack        42 of 42 items passed, 1091 s
   ERROR goals        2 of 4 items passed, 0 s
   figures: period_ns=0.9009 setup_slack_ns=0.0865 hold_slack_ns=0.008683 cells_changed=264

The goals that pass are ``cells_changed`` (264, at most 300) and ``cells_moved`` (214, at most 1,000). The two
errors name figures that the checks left out by ``--only`` measure (``bench_cycles_per_bin``,
``die_area_um2``), as in run 16. The worst setup path at sign-off runs from ``bg_q_ready`` into the
background queue, outside the change. The new paths from the bin into ``increments[11:8]`` have 114.0 ps and
more at SS, where the flow's report reads 29.9 ps. The worst hold end is in the base's logic
(``snapshot[22]`` of engine 2 at FF).

On the same build the floorplan, SLVT share (3.8%), clock insertion, scan shift (16 of 16 chains shift 1,207
pattern bits) and four-state checks pass. The idle-power check and sign-off's other checks were not run.

Function
--------

On the patched RTL, ``signoff run signoff/dingle_ed-eco1.toml --only design,bench,coverage,mutants -j 3``
gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  mutants      2 of 2 items passed, 734 s

The runs ``wide`` and ``edges`` go on to the new cases ``layer_decision`` and ``layer_reset``, which adds
0.65 s of simulator time to the bench (about 6.1 s for the 12 runs). No line of the change is left
uncovered. In ``layer_reset`` the outcomes switch once, and the fabric reset 573 cycles after the header entry
is the one that meets the layer decision:

.. code-block:: text

   NOTE 36618.0 ns: fabric resets at 563 to 587 cycles after the header entry, entry of macroblock 4 at 587: -----------MMMMMMMMMMMMMM
   NOTE fabric reset at 573 cycles after the header entry meets the layer decision

On the base RTL, with the eco1 bench, ``layer_decision`` leaves 19 of 19 slices undecoded and ``layer_reset``
1 of 1. Two changes of the new RTL were also run by hand in the simulator, which is not a project check.
Without the availability term in the left-alone select, ``layer_decision`` and ``left_mvd`` fail. Without it
in the top-alone select, ``layer_decision`` fails from a start state of zeros at the first macroblock of
slices 6, 7, 9 and 11, each of which follows another slice on its engine, and every run fails from a random
start state.

A scratch copy of the parser with counters showed that the hardware reaches the tightest order in
``layer_decision``: of 337 layer bins, 52 were followed by the first bin of ``mb_type`` in the next cycle,
and in 36 of those ``mb_type`` had one bin, so the first context of ``mvd_x`` (25) or of the luma pattern
(11) was formed from the dropped registers one cycle after the drop was written.

Sign-off's mutant draw catches 26 of 30 (all modules) and 16 of 20 (control). One mutant fell in the new
logic, a stuck bit of the top magnitude in the clamped increment, and ``neighbor_layer`` caught it. The eight
survivors lie in the context window, the initialization, a clock gate, the reset control, the parser's level
count, list bank and context bank, and the entry packer, all outside the change. Twelve changes of the new
equations were also run by hand in the simulator, from a start state of zeros, over the four runs that end in
the eco1 tests (a scratch sweep, not a project check), each run named below by the test it ends in. Eleven
fail at least one run, and the run that ends in ``layer_decision`` fails for ten of them. The twelfth, a drop
that loads on every cycle of the layer element instead of the fired bin, passes all four runs, and should
change no output: the layer flag's context is shared and always valid, the bin does not change while it waits
for bits or entry room, and a second drop with the same bin writes the same values.

.. list-table:: Hand changes of the new equations
   :header-rows: 1

   * - Change
     - Runs that fail
   * - pattern bit 5 dropped with the left neighbor
     - all four
   * - the sum kept where only the left neighbor agrees
     - ``layer_decision``, ``neighbor_layer``, ``left_mvd``
   * - top layer as ``increments[15] | increments[14]``
     - ``layer_decision``, ``neighbor_layer``, ``left_mvd``
   * - top layer without the left availability term
     - all four
   * - ROI count without the top neighbor
     - ``layer_decision``, ``neighbor_layer``, ``layer_reset``
   * - ROI candidate of ``mb_type`` from the background count
     - all four
   * - clamped increment 2 for bit 5 alone
     - all four
   * - ``roi_type_increment`` not cleared at the slice start
     - ``neighbor_layer``, ``left_mvd``
   * - the drop on every cycle of the layer element
     - none, see above
   * - pattern bit 0 never dropped
     - ``layer_decision``, ``neighbor_layer``, ``layer_reset``
   * - the sum in place of the left neighbor's own increment
     - ``layer_decision``, ``neighbor_layer``, ``left_mvd``
   * - background count with the ROI neighbors
     - ``layer_decision``, ``neighbor_layer``, ``layer_reset``
