Run 29: release 1.3
===================

A clean worktree of commit ``6c3e086`` with ``build/`` linked to an empty folder under ``/var/cache`` ran
``make signoff`` as committed, with no variable set on the command line. The run started at 18:32:46 UTC and
ended at 22:24:37 UTC, 3 h 52 min of wall time. Nothing outside the project paused, stopped or resumed any of its
processes. From 18:42 to 19:13 and from 19:17 to 19:39 a ``.ci/run`` of a later commit, each in a clone of
its own, shared the machine (README, Building). Beside it also ran the grade's own build in the project's
checkout: its layout at 4 threads from 18:33 to 18:39, and its views, routed proof, picture and timing runs
on 2 threads.

Release 1.3 adds the speed grade ``dingle_ed-1g25`` to the designs of release 1.2 (run 25). The base, eco1,
eco2 and eco3 are built by the same scripts, and their sign-off figures equal release 1.2's. The schedule
builds and signs off five designs and runs the routed proofs of the grade, eco1 and eco3 in the check chains.

The worktree lay under ``/var/cache``, where no locked limits stand beside the checkout, so sign-off's lock
check found nothing to compare and reads N/A in every verdict below. ``signoff lock`` run in the project's
own checkout, whose locked files were those of ``6c3e086``, gave ``LOCK PASS`` (0 of 36 locked files missing or
changed).

Tally
-----

.. code-block:: text

   gds                      passed     450 s
   views                    passed     189 s
   flow-gate                passed      12 s
   floorplan                passed      22 s
   clock-insertion          passed      32 s
   slvt-share               passed      11 s
   four-state               passed       2 s
   scan-shift               passed      14 s
   gds-1g25                 passed     459 s
   gds-eco1                 passed     297 s
   gds-eco2                 passed     539 s
   gds-eco3                 passed     274 s
   views-eco1               passed     151 s
   flow-gate-eco1           passed       2 s
   floorplan-eco1           passed      25 s
   clock-insertion-eco1     passed      12 s
   slvt-share-eco1          passed       2 s
   four-state-eco1          passed       0 s
   scan-shift-eco1          passed       5 s
   signoff-dingle_ed        open      3200 s
   idle-power               passed    3464 s
   views-1g25               passed     112 s
   flow-gate-1g25           passed      10 s
   floorplan-1g25           passed      14 s
   clock-insertion-1g25     passed      17 s
   slvt-share-1g25          passed       9 s
   four-state-1g25          passed       1 s
   scan-shift-1g25          passed      11 s
   idle-power-eco1          passed    2976 s
   equiv-final-eco1         passed      49 s
   views-eco3               passed     111 s
   flow-gate-eco3           passed       2 s
   floorplan-eco3           passed      21 s
   clock-insertion-eco3     passed      11 s
   slvt-share-eco3          passed       3 s
   four-state-eco3          passed       0 s
   scan-shift-eco3          passed       4 s
   signoff-dingle_ed-1g25   passed    2853 s
   idle-power-1g25          passed    2737 s
   equiv-final-1g25         passed      54 s
   views-eco2               passed     164 s
   flow-gate-eco2           passed       3 s
   floorplan-eco2           passed      26 s
   clock-insertion-eco2     passed      13 s
   slvt-share-eco2          passed       2 s
   four-state-eco2          passed       1 s
   scan-shift-eco2          passed       4 s
   idle-power-eco3          passed    2944 s
   equiv-final-eco3         passed      57 s
   signoff-dingle_ed-eco1   passed    2890 s
   idle-power-eco2          passed    2479 s
   signoff-dingle_ed-eco2   passed    2151 s
   signoff-dingle_ed-eco3   passed    2365 s
   1 open, failing but listed in signoff/pending: signoff-dingle_ed
   52 passed, 0 failed

Sign-off's verdicts, as printed:

.. code-block:: text

   SIGNOFF OPEN dingle_ed (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The base's open items are those that ``signoff/pending`` lists for ``end_reset``, as in release 1.2. The
record check of each design compared the run with ``runs/signoff.csv`` (run 10's rows for the base, run 24's
for eco1 and eco3, run 18's for eco2 and run 28's for the grade) and passed. Run 28's layout of the grade had
seven west-edge pins elsewhere, and this run's layout of the grade is the first that sign-off judged whole
with the base's pins.

Determinism
-----------

The base's ``final.def`` of this run is byte-identical to release 1.2's, with the constraints that both grades
now share. The grade's ``final.def`` is byte-identical to the one built at four threads in the project's own
checkout, on which the placed timing and the flow-against-sign-off tables below were read.

The grade
---------

.. list-table:: The grade against its limits (this run)
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup at SS with 5% OCV, worst of modes (functional mode)
     - at least 0
     - +29.5 ps (+33.4 ps)
   * - hold at FF and SS
     - at least 0
     - +6.7 ps, +19.8 ps
   * - placed WNS (flow's timer, ideal clocks)
     - within 40 ps of met
     - +20.6 ps
   * - SLVT cells
     - at most 25%
     - 3,320 of 75,959 (4.4%)
   * - clock insertion at SS
     - at most 380 ps
     - ``clk`` 270.3 ps, ``fabric_clk`` 151.6 ps
   * - idle standard-cell power against full load at SS
     - at most 15%
     - 9.4% (2.609 of 27.820 mW)
   * - static IR drop, VDD and VSS (estimate)
     - at most 2%
     - 1.24%, 1.45%
   * - power on the workload at TT (estimate)
     - none (the base 60.6 mW)
     - 67.3 mW, of which macros 38.9 mW
   * - cycles per bin, throughput goal
     - at most 1.5, at least 4.0 Gbin/s
     - 1.200, 4 / 0.8 / 1.200 = 4.17 Gbin/s
   * - synthesized cells, placed cells
     - 160,000 planned
     - 69,118, 76,137
   * - die area
     - at most 44,300 um2
     - 44,282 um2
   * - frozen ports, pins, pin order, outline, M8 and M9
     - no change from the base
     - no change
   * - mutants (all, control), coverage (lines, branches)
     - the base's bars
     - 90% and 90%, 99.65% and 99.24%
   * - DRC
     - no class of error beyond a stock block's
     - no error in 92 of 456 windows, 42,348 stock-rule markers not judged, router 0
   * - routed netlist against its RTL
     - equal
     - EQUIVALENT (``equiv-final-1g25``)

The worst setup path at SS runs from ``golomb_prefix`` to ``magnitude[15]`` in engine 2's parser, the
Exp-Golomb sum. The worst hold at FF is a scan input of a flop of the ingress, as on the base. Power is 11%
above the base's, for a clock 12.6% faster.

.. list-table:: Flow minus sign-off setup slack on the worst 200 endpoints of each stage (ps)
   :header-rows: 1

   * - Stage
     - Median
     - Quartiles
     - Range
   * - placement (ideal clocks, estimated wires)
     - -8.4
     - -14.6 to -1.6
     - -61.3 to +16.1
   * - clock tree
     - -9.0
     - -14.4 to -4.3
     - -58.5 to +14.3
   * - global route
     - -21.0
     - -27.8 to -13.3
     - -44.3 to -7.5
   * - routed, final SPEF
     - -9.7
     - -12.5 to -7.8
     - -25.6 to -2.7

After routing the flow reads every one of the 200 endpoints below sign-off, by 9.7 ps at the median, so the
repairs' 10 ps guard band is spent on timer and extraction differences and no repair acted on a path that
sign-off would fail. Sign-off's setup (+29.5 ps) lies 2.3 ps above the flow's final report (+27.2 ps).

Resources
---------

``make signoff`` logged the machine once a minute (``build/dingle_ed/signoff/resources.tsv``):

.. code-block:: text

   lowest available memory 20032 MB, lowest free disk 64.7 GB, peak of the command's processes 27787 MB, sampled every 60 s

The peak came at 20:29, during eco1's sign-off beside the idle-power checks of the grade and eco3. The five
sign-offs took 3,200, 2,853, 2,890, 2,151 and 2,365 s in turn (3 h 44 min), and set the run's length. The
lowest free disk includes the project checkout's own grade build and a scratch copy of it made beside the
run. The grade's layout, rebuilt alone beside eco3's sign-off with samples every 2 s, peaked at 1.9 GB.

Not run
-------

No DRC deck ran on the 364 windows that sign-off did not draw. The lock check was N/A, as said above.
