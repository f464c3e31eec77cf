Run 11: late change eco1 on the routed base, over the cell limit
================================================================

Commit ``640d77c``, with ``scripts/eco_patch.py`` of the netlist step as it stood at ``e56b7c8`` on its own
branch. The base is the routed database of run 10 (``f59006a``). ``make eco1`` patched a copy of the sources
with ``eco/eco1/rtl.patch`` and ``eco/eco1/bench.patch`` and synthesized it. The netlist step then stopped,
as it must, on its limit:

.. code-block:: text

   eco patch: 168 changed registers, 24 new registers, 0 changed macro pins
   eco patch: 4203 cells added, 168 reconnected pins, 3006 cells removed, 740 s
   eco patch: FAILED: 4203 cells added, over the limit of 300

The change makes a neighbor of the other layer unavailable, and it adds 24 registers (``increments[17:16]``
and ``left_mvd_increments[3:0]`` of each engine's neighbor store), but the synthesized context-select logic
of the revision shares little with the base's, so the patch rebuilds most of it. The patch was written once
more with the limit lifted (``--limit 10000``) and taken through the layout, to see what the layout step and
sign-off make of a change of that size.

Layout
------

.. code-block:: text

   eco eco1: 4203 cells added (24 flops), 168 pins reconnected, 3006 cells swept
   [WARNING DPL-9537] On the routed layout 129 cell(s) moved over 12 rows, eco1_cell_3033 by 22.4 um, since no place was free nearer.
   eco eco1: 8396 nets to route
   [INFO RCX-0910] Routed: setup slack -1411.918, total -106362.307, hold slack 3.063, pins at or over limits 2223.
   [INFO RCX-0911] Round 3 kept: setup slack 24.817, total 0.000, hold slack 0.918, pins at or over limits 0.
   eco eco1: added 5602 removed 3006 resized 2924 moved 2910

The new cells crowd the context-select area of each engine, where the base's logic had been removed, and
their nets arrive with 2,223 pins over slew or load limits. The repair closed setup and the limits with
1,399 more cells, 2,924 resized cells and 2,910 moved ones. The routed result has no router violation.

A first pass of this run moved a clock buffer and engine 3's root gate by up to 0.16 um during the repair,
which the frozen clock tree of sign-off caught. The clock buffers and gates are now held during the repair,
and all 649 of them keep their places and sizes.

Sign-off
--------

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 386 s
           fail clock_tree: 2 changes: clkbuf_3_1_0_clk (... at 133.974 52.38 R0, is ... at 134.028 52.38 R0), g_engine[3].u_gate.u_icg (...)
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  electrical   13 of 13 items passed, 1180 s
   PASS  slack        42 of 42 items passed, 1182 s
   FAIL  goals        0 of 4 items passed, 0 s
           fail cells_changed: 8526 (at most 300)
           fail cells_moved: 2937 (at most 1000)

That run read the first pass. On the second, ``--only frozen`` passed (8 of 8 items; the 24 new
registers on existing leaves are the only changes of the clock tree, which ``[frozen] except`` names).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 10)
     - eco1, patch over the limit
   * - cells added, resized, moved, removed (sign-off)
     -
     - 5,602, 2,924, 2,937, 3,006
   * - setup slack, worst of modes and corners (sign-off)
     - +84.7 ps
     - +85.5 ps
   * - hold slack at FF, at SS (sign-off)
     - +7.9 ps, +30.3 ps
     - +6.1 ps, +19.7 ps
   * - setup, hold in the flow's final report
     - +51.6 ps, +3.4 ps
     - +28.6 ps, +0.9 ps
   * - SLVT share (own check)
     - 3.8%
     - 9.9%
   * - clk insertion at SS (own check)
     - 287.0 ps
     - 287.0 ps

The equivalence proof passed: 264 of 264 outputs, 14,074 of 14,074 register next states and 1,424 of 1,424
SRAM inputs of the routed netlist equal those of the synthesized patched RTL, with scan held off. The flow
gate, the floorplan check against the base, clock insertion, SLVT share, the scan shift through all 16
chains with the 24 new flops (1,205 pattern bits) and the four-state simulation passed on this build.

Open
----

eco1 is not within its limits: 8,526 cells added or resized against 300, and 2,937 moved against 1,000. The
patch must shrink in the netlist step, so that the revision's new logic is taken from the base's nets
rather than rebuilt, before the layout can be judged. The idle-power check, the IR drop and the goals on
cycles per bin and die area were not run on this build.
