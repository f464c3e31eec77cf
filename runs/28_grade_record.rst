Run 28: the grade's second layout, and its first whole sign-off
===============================================================

The grade was laid out again at commit ``589930d``, with the hold margin of 6 ps that run 27 called for, and
``signoff run signoff/dingle_ed-1g25.toml --record -j 8`` ran on the result. Sign-off passed 28 checks and
failed one, ``frozen``, on seven pins of the west edge. The record rows of ``runs/signoff.csv`` come from this
run.

Layout
------

Only the stages from the clock tree on ran again, since ``HOLD_MARGIN`` is a setting of the clock-tree and
routing stages. The placement is run 27's.

.. list-table:: Flow reports at SS, runs 27 and 28 (ps)
   :header-rows: 1

   * - Stage
     - Run 27
     - Run 28
   * - clock tree, worst hold after repair
     - +4.66
     - +6.01
   * - global route, worst hold after repair
     - +6.45
     - +6.91
   * - routed repair, setup and hold (router's report)
     - +30.2, +3.3
     - +37.5, +2.2
   * - final report, setup and hold
     - +30.08, +0.30
     - +37.39, +8.86
   * - SLVT cells
     - 3,777 of 75,351 (5.0%)
     - 3,498 of 76,195 (4.6%)
   * - cell and macro area after global route (um2)
     - 24,451
     - 24,501

Sign-off
--------

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 834 s
           fail pins: 7 changes: in_credit_engine[0] (was M4 0.0 74.64 0.084 74.664, is M4 0.0 74.112 0.084 74.136), ...
           fail pin_order: 7 changes: fabric_clk (was left edge after s_axis_tdata[10], is left edge after s_axis_tdata[0]), ...
   PASS  slack        42 of 42 items passed, 934 s
   PASS  ir           2 of 2 items passed, 2466 s
   PASS  mutants      2 of 2 items passed, 3102 s
   PASS  drc          3 of 3 items passed, 3118 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=67.542 period_ns=0.8 setup_slack_ns=0.043869 hold_slack_ns=0.008507 ... throughput_gbin_s=4.1667
   SIGNOFF FAIL dingle_ed-1g25 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of run 28
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, worst path
     - +43.9 ps, ``golomb_prefix`` to ``magnitude[15]`` in engine 3
   * - Hold at FF and SS
     - +8.5 ps and +23.4 ps
   * - Clock latency at SS (mean of ``clk``), port skew
     - 240.5 ps, 7.8 ps
   * - Static IR drop
     - VDD 1.19%, VSS 1.57%, an estimate
   * - Power on the workload at TT
     - 67.5 mW (macros 38.9 mW, an estimate)
   * - Cycles per bin on the workload
     - 1.200
   * - Throughput goal
     - 4 / 0.8 / 1.200 = 4.17 Gbin/s
   * - Mutants, coverage
     - 90% and 90%, 99.65% of lines and 99.24% of branches
   * - DRC
     - no error in 92 of 456 windows, 41,814 stock-rule markers not judged, router 0

The workload takes 1.200 cycles per bin at the grade's clock against 1.196 on the base. The stream still
arrives at 800 MHz, so a likely cause is that the engines wait for it in more core cycles, which was not
measured. The mutant survivors are the
five of the base and eco3 (``doc/verification.rst``, Mutant survivors).

Cause of the pin changes
------------------------

The floorplan pins the clock, reset and queue ports by position, but places the stream, credit and scan ports
with ``place_pins`` inside their edge regions, and that placer follows the netlist. The grade's netlist is not
the base's, so seven of the west-edge pins changed places. The floorplan now moves every signal pin to where
the base's routed DEF has it (``PIN_SOURCE``, commit ``ac2b021``). A floorplan made so has all 370 signal pins
equal to the base's in layer, box and placement status.

The new placement met timing at the placed stage (WNS 0.00 ps against -4.77 ps in runs 27 and 28), and its
flow report reads setup +27.21 ps, hold +6.67 ps and 3,320 SLVT cells of 75,959 (4.4%). Its cell area
(11,252.6 um2) and routed wire length (506,157 um, counted from the DEF) lie within 0.4% of run 28's
11,296.0 um2 and 506,961 um, so the record rows of run 28 stand for it. Sign-off has not run on that layout
in this run, and the release run is its first whole sign-off.

Own checks on run 28's layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass, utilization 0.556, 16 chains of 593 to 896 flops
   * - flow gate
     - pass, setup +37.39 ps, hold +8.86 ps, no router DRC violation
   * - clock insertion
     - pass, ``clk`` 268.4 ps, ``fabric_clk`` 152.7 ps, worst gate enable slack +118.8 ps setup
   * - SLVT share
     - pass, 3,498 of 76,373 (4.6%)
   * - scan shift
     - pass, 16 of 16 chains
   * - four-state
     - pass, 731 ``clk`` edges
   * - idle power
     - pass, 10.1% (2.838 of 28.070 mW)
