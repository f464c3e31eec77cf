Run 27: first layout of the 1.25 GHz grade
==========================================

The grade ``dingle_ed-1g25`` was synthesized and laid out for the first time at commit ``075b252``, with
``make GRADE=1g25 final``. Its sources are the base RTL with eco3's change, its core clock is 800 ps, and its
repairs time the layout without the router's margin factors and aim 10 ps above zero setup slack
(``flow/grade_1g25.mk``). The floorplan, grid and every other setting are the base's. The layout ran at four
threads. Sign-off's ``slack`` and ``electrical`` checks then ran on the routed layout with their own
``--out``.

Synthesis
---------

The base's script at its default effort missed the estimate of 800 ps by 20 ps on the engines' 32-bit
``bin_count`` increment. At high effort, which builds at medium too and keeps the better netlist, the estimate
came within 7 ps and the netlist was smaller, so the grade synthesizes at high effort.

.. list-table:: Synthesis (the tool's own estimate of the layout)
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Estimate at the target
     - Latest path
   * - base, 900.9 ps, default effort
     - 71,486
     - 14,042
     - 22,480.4
     - met
     -
   * - grade, 800 ps, default effort
     - 71,849
     - 14,042
     - 22,550.8
     - missed by 20 ps
     - ``bin_count[0]`` to ``bin_count[31]``
   * - grade, 800 ps, high effort
     - 69,137
     - 14,042
     - 22,332.5
     - missed by 7 ps
     - ``u_arith_decoder.table_state[0][3]`` to ``gap[5]``

Every register of the base stays, because the script keeps registers. The cell area with flops counted as
their scan twins is 10,628.2 um2 against the base's 10,776.0 um2, so the floorplan reads 0.556 against the
base's 0.559, inside the floorplan check's band of 0.54 to 0.58. The 8% of extra area that the outline would
allow was not needed.

Layout
------

.. list-table:: The grade's flow, at SS (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cell and macro area (um2)
   * - placement (ideal clocks)
     - -4.77
     - -27.27
     - +11.5
     - 24,186
   * - clock tree, repaired
     - met
     - 0
     - +4.66
     - 24,310
   * - global route, repaired
     - met
     - 0
     - +6.45
     - 24,451
   * - final report
     - +30.08
     - 0
     - +0.30
     - 

Placement came within 5 ps of the period, inside the 40 ps aim, with scan flops, clock gates, OCV and
uncertainty in. The same placement came out at eight threads. The whole flow from synthesis took 3 min 33 s.
3,777 of 75,351 logic cells are SLVT (5.0%).

Sign-off
--------

.. code-block:: text

   PASS  electrical
   FAIL  slack
           fail hold/func/SS: -0.001329 ns (at least 0), scan_in[11] to g_engine[3].u_engine.u_context_window.write_back_data[20]$_DFFE_PP_/SI; 1 of 29434 endpoints miss, by 0.001329 ns in all
           fail hold/func/FF: -0.000554 ns (at least 0), scan_in[11] to g_engine[3].u_engine.u_context_window.write_back_data[20]$_DFFE_PP_/SI; 2 of 29434 endpoints miss, by 0.000878 ns in all
   figures: period_ns=0.8 setup_slack_ns=0.040977 hold_slack_ns=-0.001329

Setup passed with +41.0 ps. Hold missed by 1.3 ps at SS and 0.6 ps at FF, in both modes, on the first flop of
scan chain 11, whose ``scan_in`` budget counts from the mean clock arrival. The flow's final report had read
that hold as +0.30 ps. Its repairs and final report load the slow and fast corners in one session, while
sign-off times each corner alone. ``scripts/time_layout.tcl``, with the slow corner alone, read the same
layout's hold as -1.06 ps. The grade therefore keeps a hold margin of 6 ps after the clock tree and 3 ps after
routing (``HOLD_MARGIN = 6``), which run 28 took.

Flow against sign-off
---------------------

Each stage's database was timed with ``scripts/time_layout.tcl`` as the flow times it, and its worst 200
endpoints were paired with sign-off's reading of the routed layout by ``scripts/timing_classes.py``.

.. list-table:: Flow minus sign-off setup slack on the worst 200 endpoints of each stage (ps)
   :header-rows: 1

   * - Stage
     - Median
     - Quartiles
     - Range
   * - placement
     - -34.1
     - -49.4 to -16.9
     - -114.4 to +8.7
   * - clock tree
     - -24.3
     - -34.1 to -14.0
     - -57.9 to +11.1
   * - global route
     - -16.6
     - -23.5 to -10.6
     - -36.6 to -4.5
   * - routed, final SPEF
     - -8.5
     - -11.7 to -7.2
     - -34.3 to -4.4

After routing, no endpoint of the 200 reads better in the flow than at sign-off, and the median lies 8.5 ps
below it, close to the 6.5 ps that run 26 measured on the base. The 10 ps setup margin of the repairs stays.
Placement and the clock tree read far below sign-off because their wires are estimated and the routed
layout is repaired further.

Not run
-------

Only sign-off's ``slack`` and ``electrical`` checks ran. The idle-power check was started and stopped when the
layout was rebuilt for run 28.
