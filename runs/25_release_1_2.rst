Run 25: release 1.2
===================

A clean worktree of commit ``54320cd`` with ``build/`` linked to an empty folder under ``/var/cache`` ran
``make signoff`` as committed, with no variable set on the command line. The run started at 12:46:17 UTC and
ended at 16:03:08 UTC, 3 h 17 min of wall time. Nothing outside the project paused, stopped or resumed any of its
processes. From 14:59 to 15:21 a ``.ci/run`` of the same commit, in a clone of its own, shared the machine
beside eco2's sign-off and the start of eco3's, and nothing else ran beside the release.

Release 1.2 differs from release 1.1 (run 23) in the testbench's ``end_reset`` sweep and queue-full plays,
the revision eco3 (run 24), eco1 carrying eco3's fix with its record rows from run 24, the base's listed
misses on ``end_reset``, and a schedule of four designs. The base's RTL, netlist and layout flow are release
1.0's, and its sign-off figures equal release 1.1's. eco2's RTL change and netlist patch are unchanged.

Tally
-----

.. code-block:: text

   gds                passed     428 s
   views              passed     226 s
   flow-gate          passed      13 s
   floorplan          passed      20 s
   clock-insertion    passed      38 s
   slvt-share         passed      15 s
   four-state         passed       2 s
   scan-shift         passed      20 s
   gds-eco1           passed     354 s
   gds-eco2           passed     511 s
   gds-eco3           passed     244 s
   views-eco1         passed     179 s
   flow-gate-eco1     passed       4 s
   floorplan-eco1     passed      33 s
   clock-insertion-eco1 passed      18 s
   slvt-share-eco1    passed       2 s
   four-state-eco1    passed       2 s
   scan-shift-eco1    passed       9 s
   idle-power         passed    2936 s
   signoff-dingle_ed  open      3284 s
   views-eco2         passed      88 s
   flow-gate-eco2     passed       4 s
   floorplan-eco2     passed      28 s
   clock-insertion-eco2 passed      13 s
   slvt-share-eco2    passed       2 s
   four-state-eco2    passed       1 s
   scan-shift-eco2    passed       4 s
   idle-power-eco1    passed    2853 s
   views-eco3         passed     148 s
   flow-gate-eco3     passed       3 s
   floorplan-eco3     passed      27 s
   clock-insertion-eco3 passed      13 s
   slvt-share-eco3    passed       2 s
   four-state-eco3    passed       0 s
   scan-shift-eco3    passed       4 s
   signoff-dingle_ed-eco1 passed    2692 s
   idle-power-eco2    passed    2715 s
   idle-power-eco3    passed    2729 s
   signoff-dingle_ed-eco2 passed    2760 s
   signoff-dingle_ed-eco3 passed    2592 s
   1 open, failing but listed in signoff/pending: signoff-dingle_ed 
   1 open, failing but listed in signoff/pending: signoff-dingle_ed
   39 passed, 0 failed

Sign-off's verdicts, as printed:

.. code-block:: text

   SIGNOFF OPEN dingle_ed (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's open items are those that ``signoff/pending`` lists for ``end_reset``:

.. code-block:: text

   OPEN  bench        15 of 16 items passed
           fail run/test=reset_fabric,case=reset,next=end_reset: BENCH FAIL with 12 errors, after: ERROR 45345.4 ns scoreboard: roi_q entry from engine 0, which has no slice: 285c00120000012c0000000000000000
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=reset_fabric,case=reset,next=end_reset: fails from seed1, seed2, seed3, ones
           fail final/test=reset_fabric,case=reset,next=end_reset: fails from seed1, seed2, seed3, ones

The record check of each design compared the run with ``runs/signoff.csv`` (run 10's rows for the base, run
24's for eco1 and eco3, run 18's for eco2) and passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
     - eco2
     - eco3
   * - setup slack, worst of modes and corners
     - +84.7 ps
     - +86.3 ps
     - +86.2 ps
     - +86.3 ps
   * - setup and hold slack in the flow's final report (flow gate)
     - +82.2 ps, +8.5 ps
     - +82.2 ps, +9.3 ps
     - +82.1 ps, +8.5 ps
     - +82.2 ps, +8.5 ps
   * - hold slack at FF and SS
     - +7.9 ps, +30.3 ps
     - +8.6 ps, +30.3 ps
     - +7.9 ps, +30.3 ps
     - +7.9 ps, +30.3 ps
   * - cells added, resized, moved
     -
     - 276, 0, 214
     - 116, 0, 0 (44 removed)
     - 12, 0, 0
   * - synthesized cells
     - 71,467
     - 71,891
     - 71,498
     - 71,031
   * - ``end_reset`` in the bench and at gate level
     - fails on every engine (listed)
     - passes
     - passes
     - passes
   * - static IR drop (estimate)
     - 1.31%
     - 1.31%
     - 1.31%
     - 1.31%
   * - power (estimate)
     - 60.6 mW
     - 60.6 mW
     - 60.6 mW
     - 60.6 mW
   * - mutants (all, control), coverage (lines, branches)
     - not judged (listed)
     - 27 of 30, 18 of 20; 99.65%, 99.25%
     - 27 of 30, 18 of 20; 99.65%, 99.35%
     - 27 of 30, 18 of 20; 99.65%, 99.24%
   * - DRC in 92 of 456 windows
     - no error, 41,944 markers in 15 stock-broken rules
     - no error, 41,947 markers in 15 stock-broken rules
     - no error, 41,980 markers in 15 stock-broken rules
     - no error, 41,942 markers in 15 stock-broken rules
   * - idle over full load (own check)
     - 11.2%
     - 11.2%
     - 11.2%
     - 11.2%
   * - SLVT share (own check)
     - 3.8%
     - 3.8%
     - 3.8%
     - 3.8%
   * - scan (own check)
     - 16 of 16 chains, 1,196 bits
     - 16 of 16 chains, 1,207 bits
     - 16 of 16 chains, 1,197 bits
     - 16 of 16 chains, 1,196 bits

Memory and disk
---------------

.. code-block:: text

   # time	available_mb	free_disk_gb	tree_rss_mb
   13:58:21	21033	95.5	26794
   # lowest available memory 21033 MB, lowest free disk 82.4 GB, peak of the command's processes 26794 MB, sampled every 60 s

The lowest available memory was 21.0 GB and the run's own processes peaked at 26.8 GB (at 13:58, eco1's
sign-off beside the idle-power checks of eco1 and eco2), within the budget's 27.7 GB. The disk had 82.4 GB
free at the lowest, and the run's build folder holds 19 GB. While ``.ci/run`` shared the machine, the
available memory stayed above 26 GB.

Hand-off views
--------------

Each design's views, as the run wrote them (bytes):

.. code-block:: text

   dingle_ed/views
     dingle_ed.gds            130,039,152
     dingle_ed.lef              1,792,551
     dingle_ed.v               23,217,693
     dingle_ed_fast.lib         1,030,104
     dingle_ed_fast.spef       93,290,492
     dingle_ed_func.sdc           193,078
     dingle_ed_shift.sdc          193,447
     dingle_ed_slow.lib         1,034,391
     dingle_ed_slow.spef       93,290,422
   dingle_ed-eco1/views
     dingle_ed.gds            130,561,956
     dingle_ed.lef              1,788,445
     dingle_ed.v               23,314,376
     dingle_ed_fast.lib         1,029,994
     dingle_ed_fast.spef       93,871,473
     dingle_ed_func.sdc           193,078
     dingle_ed_shift.sdc          193,447
     dingle_ed_slow.lib         1,034,499
     dingle_ed_slow.spef       93,871,402
   dingle_ed-eco2/views
     dingle_ed.gds            130,201,058
     dingle_ed.lef              1,789,315
     dingle_ed.v               23,225,688
     dingle_ed_fast.lib         1,029,998
     dingle_ed_fast.spef       93,528,690
     dingle_ed_func.sdc           193,078
     dingle_ed_shift.sdc          193,447
     dingle_ed_slow.lib         1,034,417
     dingle_ed_slow.spef       93,528,620
   dingle_ed-eco3/views
     dingle_ed.gds            130,050,462
     dingle_ed.lef              1,792,547
     dingle_ed.v               23,220,941
     dingle_ed_fast.lib         1,030,094
     dingle_ed_fast.spef       93,300,695
     dingle_ed_func.sdc           193,078
     dingle_ed_shift.sdc          193,447
     dingle_ed_slow.lib         1,034,394
     dingle_ed_slow.spef       93,300,625

Not run or not checked
----------------------

The DRC deck ran on the 92 windows that sign-off draws, not on the whole die. Sign-off judged neither
coverage nor mutants on the base, because its ``reset_fabric`` run fails, and eco3's figures stand for that
RTL with the fix. The late-change step still judges its own repair with the router's margins (run 22). The
routed proofs of eco1 and eco3 against their patched RTL are run 24's, since ``make signoff`` runs the proof
before layout and sign-off's own equivalence check, not ``equiv-final``, on the revisions.
