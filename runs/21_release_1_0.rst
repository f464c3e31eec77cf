Run 21: release 1.0
===================

A clean worktree of commit ``7cb42e4`` with ``build/`` linked to an empty folder under ``/var/cache`` ran
``make signoff`` as committed, with no variable set on the command line. The run started at 01:19:27 UTC and
ended at 03:46 UTC, 2 h 27 min of wall time. Nothing outside the project paused, stopped or resumed any of its
processes. Other work in other folders shared the machine for most of the run (testbench, timing and
late-change work, mostly 2 to 6 threads), which made the steps slower than in the budget's measurements: the
base's sign-off took 50 min against 41 min alone, and the run 2 h 27 min against the 2 h 15 min planned.

The schedule is the one that ``7cb42e4`` put in the Makefile: the base built alone at 8 threads, then one
sign-off at a time at 8 threads while both revisions were laid out in turn at 4 threads and the views and
own checks ran in two chains beside it at 2 threads each.

Tally
-----

.. code-block:: text

   gds                passed     324 s
   views              passed     184 s
   flow-gate          passed      10 s
   gds-eco1           passed     308 s
   gds-eco2           passed     521 s
   views-eco1         passed     157 s
   flow-gate-eco1     open         2 s
   signoff-dingle_ed  passed    3024 s
   idle-power         passed    3240 s
   views-eco2         passed     138 s
   flow-gate-eco2     passed       3 s
   idle-power-eco1    passed    3073 s
   signoff-dingle_ed-eco1 open      2516 s
   idle-power-eco2    passed    2802 s
   signoff-dingle_ed-eco2 passed    2963 s
   2 open, failing but listed in signoff/pending: flow-gate-eco1 signoff-dingle_ed-eco1 
   28 passed, 0 failed

The own checks of each design not shown above (floorplan, clock insertion, SLVT share, four-state and scan
shift) passed in under a minute each.

Sign-off's verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS dingle_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dingle_ed-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every verdict is the one expected. The base and eco2 are signed off, and every own check passes on both.
eco1 is open on its two listed misses, the cell goal (397 cells against 300) and the flow gate (the router's
report reads setup at -109.3 ps), and every other own check passes on it. The record check of each design
compared the run with ``runs/signoff.csv`` (run 10's rows for the base, run 18's for both revisions) and
passed.

Results
-------

Every figure repeats run 17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
     - eco2
   * - setup slack, worst of modes and corners
     - +84.7 ps
     - +26.3 ps
     - +86.2 ps
   * - hold slack at FF and SS
     - +7.9 ps, +30.3 ps
     - +9.1 ps, +30.3 ps
     - +7.9 ps, +30.3 ps
   * - cells added, resized, moved
     -
     - 397, 0, 257
     - 116, 0, 0 (44 removed)
   * - synthesized cells
     - 71,467
     - 71,761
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
     - 26 of 30, 17 of 20; 99.65%, 99.13%
     - 26 of 30, 17 of 20; 99.65%, 99.15%
     - 26 of 30, 17 of 20; 99.65%, 99.35%
   * - DRC in 92 of 456 windows
     - no error, 41,944 markers of stock-broken rules
     - no error, 42,048 markers of stock-broken rules
     - no error, 41,980 markers of stock-broken rules
   * - idle over full load (own check)
     - 11.2%
     - 11.3%
     - 11.2%
   * - clk insertion, gate enable slack (own check)
     - 156.3 ps setup, 94.1 ps hold
     - 156.1 ps setup, 94.1 ps hold
     - 156.4 ps setup, 94.1 ps hold
   * - scan (own check)
     - 16 of 16 chains, 1,196 bits
     - 16 of 16 chains, 1,203 bits
     - 16 of 16 chains, 1,197 bits

Memory and disk
---------------

``build/dingle_ed/signoff/resources.tsv`` holds one line a minute. Its header, the two lines at the lowest memory and at the peak, and its summary:

.. code-block:: text

   # time	available_mb	free_disk_gb	tree_rss_mb
   01:35:24	15645	101.2	26392
   01:36:24	16741	101.4	29888
   # lowest available memory 15645 MB, lowest free disk 77.0 GB, peak of the command's processes 29888 MB, sampled every 60 s

The lowest available memory was 15.6 GB (at 01:35), with the other work on the machine counted in. The run's
own processes peaked at 29.9 GB (at 01:36, the base's sign-off, eco2's layout and the base's check chain),
1.9 GB above the budget's sum of 28 GB and within its limit of 38 GB. A sign-off's peak depends on which of its
checks meet, so the 24.7 GB measured alone is a sample, not a bound. The disk had 77.0 GB free at the lowest, and the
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
     dingle_ed.gds           130,992,220
     dingle_ed.lef             1,799,303
     dingle_ed.v              23,367,951
     dingle_ed_fast.lib        1,030,111
     dingle_ed_fast.spef      93,946,286
     dingle_ed_func.sdc          193,078
     dingle_ed_shift.sdc         193,447
     dingle_ed_slow.lib        1,034,479
     dingle_ed_slow.spef      93,946,214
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

The DRC deck ran on the 92 windows that sign-off draws, not on the whole die. eco1's windows hold the two
``GATE.ACTIVE.S.4`` markers known from run 17, which sign-off counts among the stock-broken rules. The
end-entry fault of the design review's row 21 stays in the base and in eco1, and no run reaches it.
