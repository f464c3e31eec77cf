Runs
====

One row for each run that decided something. Slack is at SS unless noted, from the flow's own reports for
layout runs and from sign-off for sign-off runs. Area is that of the standard cells and the macros. The
records hold the cause, the fix and the report lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk WNS (ps)
     - clk TNS (ns)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area of cells and macros (um2)
   * - :doc:`01_first_synthesis` (ENGINES = 6)
     - ``657ba7c``
     - detailed route
     - -280.5 placed, +30.4 routed
     - -102.1 placed
     - +2.2 routed
     - 19 gcell edges over the adjusted capacity, with free tracks
     - 0
     - 31,385 synthesized
   * - :doc:`02_four_engines` (floorplan attempt)
     - ``c721e5a``
     - floorplan, failed (PPL-0111)
     -
     -
     -
     -
     -
     -
   * - :doc:`02_four_engines`
     - ``c721e5a``
     - detailed route
     - -189.9 placed, met routed
     - -66.9 placed
     - met
     - not recorded
     - 0
     - 24,718 placed
   * - :doc:`03_placement_timing` (25 placement runs)
     - ``c721e5a`` to ``85ab90a``
     - placement
     - -25.5 placed
     - -0.5 placed
     -
     -
     -
     -
   * - :doc:`04_first_signoff`
     - ``c721e5a``
     - sign-off, FAIL
     - +108.9
     - 0
     - +8.5 (FF)
     - not recorded
     - 0
     - 25,244
   * - :doc:`ir` (scratch grid runs)
     - working tree on ``c721e5a``
     - power and ir checks
     -
     -
     -
     -
     - 0
     -
   * - :doc:`05_second_signoff`
     - ``725515c``
     - sign-off, PASS
     - +101.1
     - 0
     - +8.6 (FF)
     - 2 gcell edges over the adjusted capacity, with free tracks
     - 0
     - 25,316
   * - :doc:`06_leaf_gates`
     - ``67d1196`` with the gating change (``9540d7e``)
     - final stage and own checks
     - +49.6 routed
     - 0
     - +4.1
     - not recorded
     - 0
     - 25,345
   * - :doc:`07_rtl_freeze_signoff`
     - ``1bc8ebd``
     - sign-off, PASS, and own checks, PASS
     - +118.9 (-110.4 placed)
     - 0 (-0.59 placed)
     - +8.9 (FF)
     - 1 gcell edge over the adjusted capacity, with free tracks
     - 0
     - 25,193
   * - :doc:`08_placement_tiles` (four attempts)
     - ``442639e``, attempt 4 at ``f59006a``
     - placement; attempt 4 to detailed route
     - -110.4 to -521.2 placed; attempt 4 -82.0 placed, +51.6 flow final
     - -0.33 to -671.0 placed; attempt 4 -0.33
     - +3.4 (flow, attempt 4)
     - not recorded
     - 0 (attempt 4)
     - 25,238 (attempt 4)
   * - :doc:`09_one_command_signoff`
     - ``ad68d9b``
     - make signoff, 9 of 9 steps passed, SIGNOFF PASS
     - +118.9
     - 0
     - +8.9 (FF)
     - not recorded
     - 0
     - 25,193
   * - :doc:`10_placement_weights_signoff`
     - ``f59006a``
     - make signoff, 8 of 9 steps passed (record), then record renewed
     - +84.7 (-82.0 placed)
     - 0 (-0.33 placed)
     - +7.9 (FF)
     - not recorded
     - 0
     - 25,238
   * - :doc:`11_eco1` (patch over the limit)
     - ``640d77c``
     - late change on the routed base; sign-off of frozen, equiv, slack, electrical and goals; goals FAIL
     - +85.5 (+28.6 flow)
     - 0
     - +6.1 (FF)
     - incremental route of 8,396 nets
     - 0
     - 25,464
   * - :doc:`12_eco2`
     - ``a1d4f88``
     - late change on the routed base; sign-off of frozen, equiv, slack, electrical, goals and ir; own checks
     - +86.0 (+26.9 flow)
     - 0
     - +7.9 (FF)
     - incremental route of 316 nets
     - 0
     - 25,245
   * - :doc:`13_eco1_rework`
     - ``e2cc84c``
     - eco1 from the run 10 base, SIGNOFF FAIL (goals, mutants), own checks 8 of 8
     - +86.2
     - 0
     - +6.3 (FF)
     - incremental route of 4,792 nets
     - 0
     - 25,415
   * - :doc:`14_eco2_signoff`
     - ``1cd7cb0``
     - eco2 from the run 10 base, SIGNOFF PASS, own checks 9 of 9
     - +86.0
     - 0
     - +7.9 (FF)
     - incremental route of 415 nets
     - 0
     - 25,245
   * - :doc:`15_base_signoff_repeat`
     - ``f59006a``
     - sign-off of the run 10 build, SIGNOFF PASS
     - +84.7
     - 0
     - +7.9 (FF)
     - not recorded
     - 0
     - 25,238
   * - :doc:`16_eco1_edit`
     - ``2861adb``
     - eco1 as a hand edit of the routed base, 397 cells added
     - -109.3 (flow), +26.3 (sign-off's slack check)
     - -11.39 (flow)
     - +4.2 (flow), +9.1 (sign-off)
     - incremental route of the edit's nets
     - 0
     - see run 17
   * - :doc:`17_release_attempt`
     - ``0fb8bc8``
     - make signoff of all three designs: base SIGNOFF PASS, eco1 and eco2 fail the record check only
     - +84.7, +26.3, +86.2
     - 0
     - +7.9, +9.1, +7.9 (FF)
     - as in runs 10 and 16
     - 0
     - 12,237, 12,288, 12,244 cells
   * - :doc:`18_revision_records`
     - ``0fb8bc8``
     - records of eco1 (SIGNOFF OPEN, goal of 300 cells) and eco2 (SIGNOFF PASS) from the run 17 builds
     - +26.3, +86.2
     - 0
     - +9.1, +7.9 (FF)
     - as in run 17
     - 0
     - 12,288, 12,244 cells
   * - :doc:`19_release_run_ended`
     - ``d407368``
     - make signoff of all three designs, ended by a full disk before the sign-offs finished
     - not reached
     - not reached
     - not reached
     - as in run 17
     - 0
     - as in run 17
   * - :doc:`20_release_run_stopped`
     - ``21f28fb``
     - make signoff at -j 4 a sign-off, stopped at 0.3 GB of free memory before the sign-offs finished
     - not reached
     - not reached
     - not reached
     - as in run 17
     - 0
     - as in run 17
   * - :doc:`21_release_1_0`
     - ``7cb42e4``
     - release 1.0, make signoff as committed: base and eco2 SIGNOFF PASS, eco1 SIGNOFF OPEN on its listed misses
     - +84.7, +26.3, +86.2
     - 0
     - +7.9, +9.1, +7.9 (FF)
     - as in runs 10 and 16
     - 0
     - 12,237, 12,288, 12,244 cells
   * - :doc:`22_eco1_form4`
     - ``ba25180``, ``da29909``
     - eco1's fourth form, 264 cells added, 0 resized, 214 moved; SIGNOFF PASS and recorded
     - +86.5 (sign-off), +82.2 (flow's final report, now timed as sign-off times it)
     - 0
     - +8.7 (FF)
     - incremental route of the edit's nets
     - 0
     - 12,275 cells
   * - :doc:`23_release_1_1`
     - ``e7fefc3``
     - release 1.1, make signoff as committed: base, eco1 and eco2 SIGNOFF PASS, 30 passed and 0 failed
     - +84.7, +86.5, +86.2
     - 0
     - +7.9, +8.7, +7.9 (FF)
     - as in runs 10, 22 and 18
     - 0
     - 12,237, 12,275, 12,244 cells
   * - :doc:`24_eco3`
     - ``48beae0``
     - eco3 and eco1 with the end-entry fix: both SIGNOFF PASS with --record, 12 and 276 cells added
     - +86.3, +86.3
     - 0
     - +7.9, +8.6 (FF)
     - as in run 22
     - 0
     - 12,238, 12,276 cells
   * - :doc:`25_release_1_2`
     - ``54320cd``
     - release 1.2, make signoff as committed: eco1, eco2 and eco3 SIGNOFF PASS, the base SIGNOFF OPEN on its listed end_reset rows, 39 passed and 0 failed
     - +84.7, +86.3, +86.2, +86.3
     - 0
     - +7.9, +8.6, +7.9, +7.9 (FF)
     - as in runs 10, 24 and 18
     - 0
     - 12,237, 12,276, 12,244, 12,238 cells
   * - :doc:`26_grade_base_timing`
     - ``54320cd``
     - timing of release 1.2's routed base at the 1.25 GHz grade's 800 ps, no layout run; sign-off's slack check FAIL
     - -13.9 flow, -13.2 sign-off
     - -0.046 flow, -0.057 sign-off
     - +7.9 (FF)
     - as in run 25
     - 0
     - 12,237 cells
   * - :doc:`27_grade_first_layout`
     - ``075b252``
     - the grade's first layout to the final report; sign-off's slack check FAIL on hold
     - -4.8 placed, +30.1 flow, +41.0 sign-off
     - -0.027 placed, 0
     - -1.3 (SS), -0.6 (FF) sign-off
     - 5 gcell edges over the adjusted capacity by a track, 3 after repair, all with free tracks (base 1)
     - 0
     - 24,451 after global route
   * - :doc:`28_grade_record`
     - ``589930d``
     - the grade with a 6 ps hold margin, sign-off with --record: FAIL on the frozen pins alone, 28 passed
     - -4.8 placed, +37.4 flow, +43.9 sign-off
     - -0.027 placed, 0
     - +8.5 (FF)
     - 4 gcell edges over the adjusted capacity by a track, 2 after repair, all with free tracks (base 1)
     - 0
     - 24,297 (11,296 cells)
   * - :doc:`29_release_1_3`
     - ``6c3e086``
     - release 1.3, make signoff as committed: the grade, eco1, eco2 and eco3 SIGNOFF PASS, the base SIGNOFF OPEN on its listed end_reset rows, 52 passed and 0 failed
     - +84.7, +29.5, +86.3, +86.2, +86.3
     - 0
     - +7.9, +6.7, +8.6, +7.9, +7.9 (FF)
     - the grade 4 gcell edges over the adjusted capacity by a track after repair, all with free tracks; the others as in run 25
     - 0
     - 12,237, 11,253, 12,276, 12,244, 12,238 cells
   * - :doc:`30_start_reset`
     - ``131e739``
     - the start-reset fix: eco3, eco1 and eco2 as late changes, the grade laid out anew, sign-off with --record of the layout's figures
     - +86.3, +86.3, +86.3 (sign-off); the grade -12.8 placed, +49.5 flow, +53.8 sign-off
     - 0
     - +7.9, +8.6, +7.9, +5.0 (FF)
     - the grade 15 gcell edges over the adjusted capacity by a track, all with free tracks
     - 0
     - 12,239, 12,277, 12,245, 11,337 cells
   * - :doc:`31_release_1_4`
     - ``195f70b``
     - release 1.4, make signoff as committed: the grade, eco1, eco2 and eco3 SIGNOFF PASS, the base SIGNOFF OPEN on its listed end_reset and start_reset rows, 52 passed and 0 failed
     - +84.7, +53.8, +86.3, +86.3, +86.3
     - 0
     - +7.9, +5.0, +8.6, +7.9, +7.9 (FF)
     - as in run 30
     - 0
     - 12,237, 11,337, 12,277, 12,245, 12,239 cells

``signoff.csv`` holds the figures of the last runs made with ``--record``: run 10 for the base, and run 30
for the layout figures and cell counts of eco1, eco2, eco3 and the speed grade, whose bench figures are those
of runs 18 (eco2), 24 (eco1, eco3) and 28 (the grade), against which the ``record`` check compares later runs. Run 16 withdrew the revisions' earlier
rows (runs 13 and 14), which described layouts that the flow no longer builds, and run 17 showed that a
design without rows fails the check.
