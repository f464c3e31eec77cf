Run 12: late change eco2 on the routed base
===========================================

Commit ``a1d4f88``, with ``scripts/eco_patch.py`` of the netlist step as it stood at ``e56b7c8`` on its own
branch. The base is the routed database of run 10 (``f59006a``). ``make eco2`` patched a copy of the sources
with ``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch``, synthesized it with the base's script, wrote the
patch file against the base's ``final.def``, ran ``flow/eco.tcl`` and ``flow/finish.tcl`` on the base's
``final.odb`` and merged the GDS. ``make views-eco2`` wrote the views. Sign-off ran as ``signoff run
signoff/dingle_ed-eco2.toml --only frozen,equiv,slack,electrical,goals -j 4`` and, on its own, ``--only
ir``. The own checks ran with ``REV=eco2``. A rebuild at ``640d77c``, which holds the clock tree during the
repair, gave the same ``final.def`` and ``final.v`` to the byte.

The change
----------

The netlist step found 24 registers whose next state changed (``aborted``, ``state[2:0]``,
``entry_data[117]`` and ``spare[117]`` of each engine) and 4 new registers (``error`` of each engine). Its
patch adds 116 cells, reconnects 24 pins and sweeps 44 cells, and its own simulation found the patched base
equal to the new netlist at all 29,470 points (238 s).

.. code-block:: text

   eco eco2: 116 cells added (4 flops), 24 pins reconnected, 44 cells swept
   eco eco2: g_engine\[1\].u_engine.error$_SDFFE_PP0P_ on leaf clknet_leaf_52__1406_, 2.9 um from its sinks
   eco eco2: g_engine\[1\].u_engine.error$_SDFFE_PP0P_ in chain 13 ahead of g_engine\[1\].u_engine.width\[2\]$_DFFE_PP_
   eco eco2: 316 nets to route
   [INFO RCX-0910] Routed: setup slack -22.420, total -22.420, hold slack 3.372, pins at or over limits 0.
   [INFO RCX-0911] Round 3 kept: setup slack 27.225, total 0.000, hold slack 3.372, pins at or over limits 0.
   eco eco2: added 116 removed 44 resized 3 moved 0

After the incremental route one endpoint missed setup, ``g_engine[2].u_engine.state[2]`` by 22.4 ps,
through the new abort comparison. The repair resized 3 cells and added none.

Two attempts failed first. The first stitched each new flop ahead of the nearest chained flop of its clock
domain. Engine 1's ``error`` flop then shifted into an engine 0 flop under another gated tree, and that shift
path missed hold at FF by 14.0 ps. A new flop now shifts into a flop on its own leaf net, or else below its
own clock gate, and the shift path keeps the base's hold. The second called the base's ``detail_route`` hook
for the repair, which also pads every endpoint that meets hold narrowly: it put 201 hold buffers and 52
resized cells across the die, 370 changed cells in all against the limit of 300, for one endpoint that
missed hold. The ``eco_repair`` hook repairs only the endpoints that miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 10)
     - eco2
   * - cells added, resized, moved, removed (sign-off's frozen check)
     -
     - 116, 3, 0, 44 (119 of 300 changed, 0 of 1,000 moved)
   * - setup slack, worst of modes and corners (sign-off)
     - +84.7 ps
     - +86.0 ps
   * - hold slack at FF, at SS (sign-off)
     - +7.9 ps, +30.3 ps
     - +7.9 ps, +30.3 ps
   * - setup, hold in the flow's final report
     - +51.6 ps, +3.4 ps
     - +26.9 ps, +3.4 ps
   * - static IR drop, worst rail (sign-off)
     - 1.31% (9.2 mV)
     - 1.31% (9.2 mV)
   * - idle over full load (own check)
     - 11.2% (2.885 of 25.651 mW)
     - 11.2% (2.886 of 25.662 mW)
   * - clk and fabric_clk insertion at SS (own check)
     - 287.0 ps, 167.9 ps
     - 287.0 ps, 167.9 ps
   * - SLVT share (own check)
     - 3.8%
     - 3.8% (3,324 of 87,017 cells)
   * - scan chains 10 and 13
     - 896, 895 flops
     - 898, 897 flops
   * - router DRC violations
     - 0
     - 0

The worst setup and hold paths of sign-off are those of the base (``bg_q_ready`` into the background
queue, and a shift path inside engine 2's neighbor store). The flow's own setup figure fell by 25 ps because
its worst path is now the new abort comparison.

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 310 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 571 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  electrical   13 of 13 items passed, 1044 s
   PASS  slack        42 of 42 items passed, 1048 s
   ERROR goals        2 of 4 items passed, 0 s
           error bench_cycles_per_bin: this run measured no figure bench_cycles_per_bin
           error die_area_um2: this run measured no figure die_area_um2
   PASS  ir           2 of 2 items passed, 1241 s

The equivalence proof compared the routed netlist with the synthesized netlist of the patched RTL: 264 of
264 outputs, 14,054 of 14,054 register next states, 14,046 register clocks and resets, and 1,424 of 1,424
SRAM inputs, with scan held off. The frozen check found no change in ports, pins, pin order, outline or the
M8 and M9 layers, and no change in the clock tree other than the four ``error`` registers on existing
leaves, which ``[frozen] except`` names.

Own checks
----------

All passed on the revision's build: the flow gate (no router violation, 6 rings of wire as in the base),
the floorplan check with the base comparison (19 macros and 98,774 grid shapes on M1 to M7 unchanged),
clock insertion (worst gate enable slack +156.2 ps setup, +94.1 ps hold), SLVT share, the scan shift
through all 16 chains with the new lengths (1,198 pattern bits), the four-state simulation of the patched
RTL (0 errors) and the idle-power check.

Not checked
-----------

The goals ``bench_cycles_per_bin`` and ``die_area_um2`` of the locked limits are measured by the bench and
the layout checks, which this run left out, so the goals check ends in an error. The bench, coverage,
mutants, gate simulation, crossings, DRC and LVS of the revision were not run here, and neither was the
netlist step's own equivalence job on ``patched.v``. The views were written (``make views-eco2``) and not
compared with anything.
