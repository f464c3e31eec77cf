Run 23: release 1.1
===================

A clean worktree of commit ``e7fefc3`` with ``build/`` linked to an empty folder under ``/var/cache`` ran
``make signoff`` as committed, with no variable set on the command line. The run started at 04:33:25 UTC and
ended at 06:52 UTC, 2 h 19 min of wall time. Nothing outside the project paused, stopped or resumed any of its
processes. For about the first half hour a gate-level check of a later testbench (2 threads) and another
testbench task shared the machine, and nothing else ran beside it after that. The schedule is release 1.0's.

Release 1.1 differs from release 1.0 (run 21) in eco1's fourth form (run 22), the flow's final report timed as
sign-off times the layout, the late changes' bar on AO211x2, eco1's record rows from run 22, and the
testbench's engine turns. The base's routed database is byte for byte release 1.0's.

Tally
-----

.. code-block:: text

   gds                passed     238 s
   views              passed     209 s
   flow-gate          passed      16 s
   gds-eco1           passed     306 s
   gds-eco2           passed     456 s
   views-eco1         passed     166 s
   flow-gate-eco1     passed       4 s
   signoff-dingle_ed  passed    2799 s
   idle-power         passed    2571 s
   views-eco2         passed     123 s
   flow-gate-eco2     passed       3 s
   idle-power-eco1    passed    2469 s
   signoff-dingle_ed-eco1 passed    2608 s
   idle-power-eco2    passed    2699 s
   signoff-dingle_ed-eco2 passed    2720 s
   30 passed, 0 failed

The own checks of each design not shown above (floorplan, clock insertion, SLVT share, four-state and scan
shift) passed in under a minute each.

Sign-off's verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS dingle_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three designs are signed off, and every own check passes on each. The record check of each design
compared the run with ``runs/signoff.csv`` (run 10's rows for the base, run 22's for eco1, run 18's for eco2)
and passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
     - eco2
   * - setup slack, worst of modes and corners
     - +84.7 ps
     - +86.5 ps
     - +86.2 ps
   * - setup and hold slack in the flow's final report (flow gate)
     - +82.2 ps, +8.5 ps
     - +82.2 ps, +9.3 ps
     - +82.1 ps, +8.5 ps
   * - hold slack at FF and SS
     - +7.9 ps, +30.3 ps
     - +8.7 ps, +30.3 ps
     - +7.9 ps, +30.3 ps
   * - cells added, resized, moved
     -
     - 264, 0, 214
     - 116, 0, 0 (44 removed)
   * - synthesized cells
     - 71,467
     - 71,452
     - 71,498
   * - static IR drop (estimate)
     - 1.31%
     - 1.31%
     - 1.31%
   * - power (estimate)
     - 60.6 mW
     - 60.6 mW
     - 60.6 mW
   * - mutants (all, control), coverage (lines, branches)
     - 27 of 30, 18 of 20; 99.65%, 99.13%
     - 27 of 30, 17 of 20; 99.65%, 99.14%
     - 27 of 30, 18 of 20; 99.65%, 99.35%
   * - DRC in 92 of 456 windows
     - no error, 41,944 markers in 15 stock-broken rules
     - no error, 41,948 markers in 15 stock-broken rules
     - no error, 41,980 markers in 15 stock-broken rules
   * - idle over full load (own check)
     - 11.2%
     - 11.2%
     - 11.2%
   * - SLVT share (own check)
     - 3.8%
     - 3.8%
     - 3.8%
   * - scan (own check)
     - 16 of 16 chains, 1,196 bits
     - 16 of 16 chains, 1,207 bits
     - 16 of 16 chains, 1,197 bits

The base's and eco2's figures repeat run 21's, except the mutants, which the engine turns raise from 26 and 17.

Memory and disk
---------------

.. code-block:: text

   # time	available_mb	free_disk_gb	tree_rss_mb
   06:15:28	21180	87.0	26503
   # lowest available memory 21180 MB, lowest free disk 84.5 GB, peak of the command's processes 26503 MB, sampled every 60 s

The lowest available memory was 21.2 GB and the run's own processes peaked at 26.5 GB (at 06:15, eco2's
sign-off and its check chain), within the budget's 28 GB. The disk had 84.5 GB free at the lowest, and the
run's build folder holds 15 GB.

Hand-off views
--------------

Each design's views, as the run wrote them (bytes):

.. code-block:: text

   dingle_ed/views
     dingle_ed.gds           130,039,152
     dingle_ed.lef             1,792,551
     dingle_ed.v              23,217,693
     dingle_ed_fast.lib        1,030,104
     dingle_ed_fast.spef      93,290,492
     dingle_ed_func.sdc          193,078
     dingle_ed_shift.sdc         193,447
     dingle_ed_slow.lib        1,034,391
     dingle_ed_slow.spef      93,290,422
   dingle_ed-eco1/views
     dingle_ed.gds           130,547,066
     dingle_ed.lef             1,789,262
     dingle_ed.v              23,311,127
     dingle_ed_fast.lib        1,030,092
     dingle_ed_fast.spef      93,848,191
     dingle_ed_func.sdc          193,078
     dingle_ed_shift.sdc         193,447
     dingle_ed_slow.lib        1,034,538
     dingle_ed_slow.spef      93,848,120
   dingle_ed-eco2/views
     dingle_ed.gds           130,201,058
     dingle_ed.lef             1,789,315
     dingle_ed.v              23,225,688
     dingle_ed_fast.lib        1,029,998
     dingle_ed_fast.spef      93,528,690
     dingle_ed_func.sdc          193,078
     dingle_ed_shift.sdc         193,447
     dingle_ed_slow.lib        1,034,417
     dingle_ed_slow.spef      93,528,620

Not run or not checked
----------------------

The DRC deck ran on the 92 windows that sign-off draws, not on the whole die. The end-entry fault of the design
review's row 21 stays in the base and in eco1, and no run reaches it. The late-change step still judges its own
repair with the router's margins (run 22). The testbench's queue-full plays, which catch eco1's surviving
``entry_roi`` mutant, came after this commit and are not part of release 1.1.
