Run 30: a fabric reset at a slice start, fixed in eco3, eco1, eco2 and the grade
=================================================================================

A fabric reset that comes after the dispatcher has taken the header word of a slice's first packet and before
it has forwarded payload word 0 left that engine busy for good (``doc/design_review.rst``, row 22). The
dispatcher sets the busy bit when it takes the header word, and the reset's flush drops payload word 0, which
carries ``pkt_head``. The engine stays in ``S_IDLE``, where it ignores ``abort``, so its ``done`` never comes,
its idle message is never sent and ``s_axis_tready`` stays low until a core reset. A sender that pauses after
the header word meets it every time, and a stream that never pauses meets it at each slice start in a window
of one or two ``clk`` cycles.

The test came first (commit ``838d3d2``), the fix second (``131e739``). The base was rebuilt with ``make gds``
(8 threads) in a fresh build folder, and every figure below comes from ``make eco1``, ``make eco2``,
``make eco3`` and ``make 1g25`` at 4 threads on that build, the proofs and flow gates on 2 threads, the
simulator, and sign-off runs with ``--record`` on 4 threads.

The test
--------

``start_reset`` follows ``config_live`` and plays slice 0 of the case ``end_reset`` alone on each engine
(``tb/README.rst``). It asserts ``fabric_rst_n`` in a pause of the sender after the header word and after 1,
2 and 3 payload words, then across the slice start of a stream that never pauses, from 8.03 to 20.03 ns after
the edge that takes the header word in steps of 0.2 ns. After each reset every engine must send its idle
message, ``s_axis_tready`` must rise, the slice must leave no entry or an aborted one, and the next slice on
that engine must decode.

.. list-table:: Outcomes at the default ``clk`` period
   :header-rows: 1

   * - Design
     - Pause plays, each engine
     - Run ``config_live``
   * - base, and eco1, eco2 and eco3 at commit ``838d3d2``
     - ``HAAA``
     - fails, 14 errors, the first ``slice 0 on engine 0, fabric reset with the sender stopped after its
       header word: no idle message for engine 0 within 1000 clk cycles after its release, s_axis_tready
       stays low``
   * - eco1, eco2 and eco3 at commit ``131e739``
     - ``SAAA``
     - passes

``H`` marks a play after which an engine sent no idle message, ``S`` a slice without entries and ``A`` an
aborted slice. On the base the sweep gives ``H`` for the resets from 14.83 to 16.63 ns after the header word
(14.43 to 16.03 ns at 0.8 ns). Hand-drawn mutants of the fix (``tests/mutants/eco3``, 21 to 38) left three
survivors at first, which release an engine whose slice has begun. The test then gained two plays with
``roi_q_ready`` held low, in which an engine that waits behind the full queue must send no idle message
(commit ``0abccb4``). Every mutant is caught, and the base then fails the run with 16 errors. The run's simulated time grew from 10 to 57 us, and its RTL simulation from
0.18 to 0.62 s.

The fix
-------

The dispatcher sets no busy bit while ``fabric_rst`` is high, and clears the busy bit of the engine whose
header word it has taken and whose payload word 0 it has not forwarded (``header_pending`` and
``target_select``) in the first cycle of ``fabric_rst``. The slice then counts as never started, leaves no
entry, and the engine's idle message follows the reset like the others. It is part of ``eco3``'s RTL change,
which eco1 and eco2 carry, and of the grade's RTL, which is eco3's.

Each late change stays within its limits of 300 cells added or resized and 1,000 moved:

.. code-block:: text

   eco3 edit: 18 cells, 18 nets, 20 pins reconnected
   eco1 edit: 282 cells (24 flops), 282 nets, 96 pins reconnected
   eco eco3: added 18 removed 0 resized 0 moved 0
   eco eco1: added 282 removed 0 resized 0 moved 214
   eco eco2: added 136 removed 52 resized 0 moved 0

The hand edit ``eco/eco3/start_reset.tcl`` makes the dispatcher's change in 6 cells, sourced by the edits of
eco3 and eco1. The patch that ``scripts/eco_patch.py`` generates from eco3's patched RTL has 40 cells added and
4 removed for both of eco3's changes, against 18 added by the two hand edits. eco2's patch is generated and
grew from 116 to 136 cells added and from 44 to 52 removed. eco1 had 24 cells of its 300 left, and uses 6.

.. list-table:: Late-change size
   :header-rows: 1

   * - Revision
     - Added (release 1.3)
     - Added
     - Removed
     - Moved
   * - eco3
     - 12
     - 18
     - 0
     - 0
   * - eco1
     - 276
     - 282
     - 0
     - 214
   * - eco2
     - 116
     - 136
     - 52
     - 0

Proofs and simulation
---------------------

The equivalence checker proved the base netlist with each hand edit equal to the patched RTL of eco3 and of
eco1 before layout, and the routed netlists of eco3, eco1 and the grade equal to their RTL after
(``tools/excerpts/eco3_equiv.txt``, ``eco1_equiv.txt``, ``1g25_equiv_final.txt``). The routed netlist of eco3
played ``config_live`` and ``start_reset`` in the simulator from random register values and passed, with
``SAAA`` on every engine and the sweep's outcomes switching once from ``S`` to ``A``.

Layout and sign-off
-------------------

.. list-table:: Flow and sign-off after the fix
   :header-rows: 1

   * - Design
     - Flow gate, setup and hold (ps)
     - Sign-off setup at SS (ps)
     - Sign-off hold at FF (ps)
     - Power on the workload (mW)
     - Recorded before (setup, hold)
   * - eco3
     - +82.2, +8.5
     - +86.3
     - +7.9
     - 60.6
     - +86.3, +7.9
   * - eco1
     - +82.2, +9.3
     - +86.3
     - +8.6
     - 60.6
     - +86.3, +8.6
   * - eco2
     - +82.2, +8.5
     - +86.3
     - +7.9
     - 60.6
     - +86.2, +7.9
   * - grade (800 ps)
     - +49.5, +5.2
     - +53.8
     - +5.0
     - 67.3
     - +43.9, +8.5

The late changes touch the dispatcher's busy bits, off every critical path, and the revisions' figures moved
by less than 0.1 ps. The grade was synthesized and laid out anew from its changed RTL. Synthesis gave 68,916
cells (19 of them macros) against 69,137 in run 27, and the starting utilization stayed at 0.556. The placed
layout read -12.8 ps at ideal clocks on estimated wires (``scripts/time_layout.tcl``), inside the 40 ps aim
and below release 1.3's +20.6 ps. The clock tree's and the routed repairs closed it, and sign-off read
+53.8 ps setup and +5.0 ps hold at FF. SLVT cells are 2,208 of 75,980 (2.9%), against 4.4% in release 1.3.
Global routing left 15 gcell edges over the adjusted capacity by a track, all with free tracks, and the router
reported no DRC violation.

Sign-off ran with ``--record`` on the checks that give the main figures (size, frozen, placement, routing,
power, slack, constrained, exceptions, sdc, clocks, electrical, and for the cell counts frozen and goals), and
every one of them passed. The goals check failed in the runs that left out the bench and the die figures,
which those goals read, so only their ``cells_changed`` figure was kept. ``runs/signoff.csv`` now holds these
figures for eco1, eco2, eco3 and the grade. The grade's function checks (``make GRADE=1g25 THREADS=4
function``: lock, design, bench, coverage, mutants) passed, with the same five mutant survivors as in release
1.3 (7, 23, 27, 91 and 106).

Not run
-------

The whole sign-off of each design, with the bench, the gate-level check, DRC, LVS and the IR drop, the hand-off
views and the own checks ran in release 1.4 (run 31), not here. The routed netlists of eco1, eco2 and the
grade were not simulated outside sign-off.
