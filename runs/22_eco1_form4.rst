Run 22: eco1 with the drop in the neighbor registers' own load muxes
====================================================================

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
pattern bits) and four-state checks pass.

The figures above were taken with the flow's final report as it was at release 1.0. With that report timed as
sign-off times the layout (next section) and the late change barred from AO211x2 (the section after), ``make
eco1 THREADS=4`` on a copy of release 1.0's base gave the same DEF and netlist, and every own check of eco1
passed on it (``make signoff-checks-dingle_ed-eco1``, commit ``1b6f02f``):

.. code-block:: text

   worst slack max 82.16
   worst slack min 9.30
   flow-setup         pass   worst setup slack 82.16 ps
   flow-hold          pass   worst hold slack 9.30 ps
   PASS SLVT share 3.8% of standard cells (limit 25%)
   clock insertion limit 380 ps, worst gate enable slack 156.4 ps setup, 94.1 ps hold
   16 of 16 chains shift 1207 pattern bits through build/dingle_ed-eco1/final.v
   idle over full load 11.2%, limit 15%

The flow's worst setup path is now the base's port path from ``bg_q_ready``, as at sign-off.

The flow's timer and sign-off's
-------------------------------

On run 16's build the flow's final report read setup at -109.3 ps and sign-off at +26.3 ps, and on the base
+51.6 and +84.7 ps. Both timers were set up again in scratch on copies of the routed databases and reproduced
these figures, and the worst paths were compared stage by stage. The parasitics are not the cause. The flow
extracts every net of the routed database, the late change's nets among them, with the kit's rules, and its
wire capacitance is 8 to 25% above sign-off's on base and new nets alike.

The cause is the router's aim at the sign-off timer, which the constraints hook sets at the floorplan and the
database keeps. Under it the router adds a crosstalk factor, a stacking factor and a share factor of 1.04 to
late data for its own repairs, and its reports carried them. Sign-off's timer applies none. On run 16's worst
path (from ``left_available`` of engine 3 into ``current_context[5]`` of its arithmetic decoder), the clocks
agree within 1 ps and the data arrives at 947.8 ps in the flow, 813.2 ps without the factors and 802.5 ps at
sign-off. 79 ps of the difference sit on the five new stages, which drive long new nets from a slow edge, and
55 ps on the twenty base stages.

.. list-table:: Worst setup slack in the flow's timer, each factor taken off alone (run 16's eco1)
   :header-rows: 1

   * - Aim
     - Slack (ps)
   * - all factors
     - -109.3
   * - without crosstalk
     - -41.8
   * - without stacking
     - -82.4
   * - without share
     - -72.9
   * - none
     - +25.2

Over every end within 300 ps of failing, the flow read the base's slack 85 ps below sign-off at the median
(67 to 102 ps between the tenth and ninetieth percentiles), and 6.5 ps below (4.0 to 11.9 ps) without the
factors. The final stage now writes the database, DEF and netlist first, then reads the constraints again on
the extracted wires (port budgets count from the mean clock arrival that the constraints look up as they are
read), takes the factors off through the ``final_timing`` hook, and writes its reports. The saved database is
byte for byte release 1.0's, and the views and late changes read it with the aim as before. The flow gate is
unchanged.

.. list-table:: Worst slack, flow's final report and sign-off
   :header-rows: 1

   * - Build
     - Flow before (ps)
     - Flow now (ps)
     - Sign-off (ps)
   * - base, setup
     - +51.6
     - +82.2
     - +84.7
   * - base, hold
     - +3.4
     - +8.5
     - +7.9
   * - eco1 third form, setup
     - -109.3
     - +15.5
     - +26.3
   * - eco1 fourth form, setup
     - +29.9
     - +82.2
     - +86.5
   * - eco1 fourth form, hold
     - +4.1
     - +9.3
     - +8.7

The flow still reads the third form 10.8 ps below sign-off, which its higher wire capacitance explains, and
its hold about 0.6 ps above sign-off. The late-change step itself still judges its repair with the aim on: on
run 16's build it took 128 ends as missing, freed base cells for them and undid those rounds, which changed
nothing. The fourth form has no end missing even with the aim.

DRC markers
-----------

eco1's drawn DRC windows held two markers of ``GATE.ACTIVE.S.4`` in runs 17 and 21, a rule that the base's
windows do not break. Both lie in AO211x2 cells that run 16's edit added, ``top_match_0_inverted_driver`` of
engines 2 and 3, in windows 8 and 65; engines 0 and 1 hold the same cell outside the drawn windows. The
kit's own layout of AO211x2 has a poly line 5 nm from an active area at the cell's left edge, against 9 nm,
and run alone, AO211x2 of the L and SL libraries is the only cell of the kit that breaks this rule. The base
places none, and no neighbor, filler or tap near the four cells takes part. The late-change step therefore
never places AO211x2 (``ECO_DONT_USE`` in ``flow/config.mk``): the netlist change stops on a new cell of that
kind, and the repair may not choose it. Run 16's edit stopped on it, as it must:

.. code-block:: text

   Error: eco_netlist.tcl, 8 eco: g_engine\[0\].u_engine.u_syntax_parser.top_match_0_inverted_driver (AO211x2_ASAP7_75t_L) is a cell that late changes do not place

The fourth form places none, and eco2's patch none.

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

On that commit, before the testbench's engine turns, sign-off's mutant draw caught 26 of 30 (all modules) and
16 of 20 (control). One mutant fell in the new logic, a stuck bit of the top magnitude in the clamped increment, and ``neighbor_layer`` caught it. The eight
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

With the engine turns of the ``layer_switch`` run (``doc/verification.rst``), the same check on the merged
sources (``signoff run signoff/dingle_ed-eco1.toml --only design,bench,coverage,mutants -j 2``, commit
``128e8e6``) gave 27 of 30 and 17 of 20, lines 99.65% and branches 99.14%. Its survivors are the base's
``packet_words``, clock gate ``SE``, ``core_gate_force``, ``equal_after`` and ``current_bank`` mutants, and one
that eco1's draw adds, ``entry_roi`` of the entry packer (``'!entry_valid || pop'`` stuck at 1 as the
condition of ``if (spare_valid)``), outside the change. ``doc/verification.rst`` says what became of each.

Full sign-off and record
------------------------

On commit ``da29909`` (the fourth form with the final report's timing, the bar on AO211x2 and the engine
turns), ``make eco1 THREADS=4`` on a copy of release 1.0's base gave the same DEF as above, and ``signoff run
signoff/dingle_ed-eco1.toml -j 10 --record`` signed it off and wrote eco1's rows of ``runs/signoff.csv``
in place of run 18's:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 818 s
           note: clock_tree: frozen.except allows 24 changes
   PASS  drc          3 of 3 items passed, 2251 s
           note: 41948 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_bin=1.196 bench_idle_start_ns=3028 bench_idle_end_ns=5731 synth_cells=71452 die_area_um2=44282 core_area_um2=42511 cell_area_um2=12275 wire_length_um=5.192e+05 power_mw=60.648 period_ns=0.9009 setup_slack_ns=0.0865 hold_slack_ns=0.008683 timed_endpoints=59568 exceptions=10 excepted_endpoints=3632 max_delays_ns=0.9 cells_changed=264
   SIGNOFF PASS dingle_ed-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: eco1 against the base and run 16's form, at sign-off
   :header-rows: 1

   * - Figure
     - Base (run 21)
     - eco1, third form (run 21)
     - eco1, fourth form
   * - cells added, resized, moved
     -
     - 397, 0, 257
     - 264, 0, 214
   * - setup slack
     - +84.7 ps
     - +26.3 ps
     - +86.5 ps
   * - hold slack at FF and SS
     - +7.9 ps, +30.3 ps
     - +9.1 ps, +30.3 ps
     - +8.7 ps, +30.3 ps
   * - static IR drop (estimate)
     - 1.31%
     - 1.31%
     - 1.31%
   * - power (estimate)
     - 60.6 mW
     - 60.6 mW
     - 60.6 mW
   * - clk latency at SS (sign-off)
     - 249.4 ps
     - 249.4 ps
     - 249.4 ps
   * - DRC in 92 of 456 windows
     - no error, 41,944 markers in 15 stock-broken rules
     - no error, 42,048 markers in 16 stock-broken rules
     - no error, 41,948 markers in 15 stock-broken rules
   * - idle over full load (own check)
     - 11.2%
     - 11.3%
     - 11.2%
   * - SLVT share (own check)
     - 3.8%
     - 3.9%
     - 3.8%

``GATE.ACTIVE.S.4`` is gone from eco1's windows, which now break the same 15 stock rules as the base's. The
own checks of this commit's eco1 were the ones above on ``1b6f02f``, whose eco1 layout this one repeats, and
every own check of all three designs runs again in release 1.1's ``make signoff``.
