Run 07: sign-off at RTL freeze
==============================

Commit ``1bc8ebd``, ENGINES = 4, with the leaf clock gates of run 06 and the four-state fix of the decoder.
In a clean checkout of that commit: ``make gds``, the feed points written for its die by
``scripts/feed_points.py``, then ``signoff run signoff/dingle_ed.toml -j 4 --record``. The own checks ran
afterwards on the same build, with the scripts of commit ``a1e278e``. Their only change from
``1bc8ebd`` is that the idle-power check starts the netlist from random register values (see below).

The RTL is frozen at this commit. Its outline is a core of 230.526 x 184.410 um (ratio 1.250, starting
utilization 0.559) in a die of 234.630 x 188.730 um. Later RTL changes need a reason from a report, a
review or a failing test.

Sign-off gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to
judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - setup slack, worst of func and shift at SS, TT, FF
     - +101.1 ps
     - +118.9 ps
   * - hold slack (FF)
     - +8.6 ps
     - +8.9 ps
   * - clk latency and skew at SS
     - 254.3 ps, 19.1 ps
     - 260.4 ps, 16.8 ps
   * - static IR drop, worst rail
     - 1.34%
     - 1.32% (9.2 mV)
   * - power on the workload
     - 62.5 mW
     - 60.7 mW (34.5 mW of it the stated SRAM powers)
   * - synthesized cells
     - 73,223
     - 71,467
   * - mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.65%, 99.13%
     - 99.65%, 99.13%

.. list-table:: Own checks on the run 07 build
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass: ratio 1.250, utilization 0.559, 19 macros, chains of 593 and 895 or 896 flops
   * - flow gate
     - pass: setup +54.9 ps, hold +3.7 ps in the flow's reports, 0 router violations
   * - clock insertion
     - pass: clk 288.4 ps, fabric_clk 160.1 ps; worst gate enable slack +147.3 ps setup, +84.4 ps hold
   * - SLVT share
     - pass: 4.6% of standard cells
   * - four-state reset simulation
     - pass: 468 fabric_clk and 650 clk edges, no unknown control output
   * - scan shift
     - pass: 16 of 16 chains
   * - idle power
     - pass: 2.892 mW idle against 25.787 mW, 11.2%

The first attempt of the idle-power check on this build stopped before measuring. From unknown register
values the netlist's queue valids went unknown once traffic began, because gates keep a select between two
equal values unknown where the RTL resolves it. The RTL itself passes all twelve testbench runs in four-state
simulation since the decoder fix. The check now starts the netlist from random values, as sign-off's own
gate-level runs do, and says so.

Placement timing moved with the gates and the fix: clk WNS at placement is -110.4 ps (TNS -0.59 ns) on the
Exp-Golomb sum of two engines, against -25.5 ps in run 03 and -39.9 ps with the gates alone. The same path
arrives about 230 ps earlier in the other two engines, so the figure is placement spread rather than depth.
The clock tree's repair closes it, and sign-off's setup slack is +118.9 ps.

Not run here: ``make signoff`` as one command from a clean checkout (its steps were run one by one as above),
and the two late changes.

``make ci`` in a fresh clone of commit ``a1e278e`` (the design of ``1bc8ebd``), as ``.ci/run`` runs it with
four threads, ended with ``12 passed, 0 failed`` in about 35 minutes: sign-off's function checks 463 s, the
flow 160 s, early sign-off 269 s and the idle-power check 1,171 s took most of it. The flow reproduced the
layout of this run exactly (the same figures in every own check).
