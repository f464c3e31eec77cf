Integration
===========

Dingle-ED is delivered as a hard block, ``dingle_ed``, placed between the memory fabric on its west side and
the reconstruction pipes on its east side. It takes slices on a 64-bit AXI4-Stream at 800 MHz, returns credits
to the sender on the same clock, and delivers decoded syntax entries on two 128-bit valid/ready queues at
1.11 GHz. Its outline follows from the first synthesis as :doc:`plan` derives it (a core of 240 x 192 um in
the first estimate).

Ports and clocks
----------------

The ports, packet formats, credit messages, queue entries and resets are specified in :doc:`interface`, and
the port budgets, loads and drivers in :doc:`plan` (Timing budgets). Every output is driven by a register.
Every input is registered at the block edge, except ``roi_q_ready`` and ``bg_q_ready``, which enable the
queue output buffers in the same cycle.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Edge
   * - ``clk``
     - 1.11 GHz
     - 100 MHz
     - south, center
   * - ``fabric_clk``
     - 800 MHz, asynchronous to ``clk``
     - 100 MHz
     - west

The port budgets count from the mean clock arrival at the block's port registers. The SoC clock tree is
balanced against the block's insertion delay, which the Liberty views carry.

Both resets are active low and may be asserted asynchronously. Every register inside uses a synchronous
reset, so both clocks must run while either reset is asserted, and each reset must be held for at least 8
cycles of ``fabric_clk`` (10 ns).

The sender
----------

The sender on the memory fabric must keep the credit rules, or packets are lost or an engine buffer
overflows.

- It keeps a credit count for each engine. An idle message sets the count to two, a credit message adds one,
  and every data packet sent to the engine takes one. A data packet is sent only while the count is above
  zero.
- It starts a slice only on an engine that has been announced idle since the sender last started a slice on
  it, with a packet that has ``first`` set and the slice header as its first payload word. It sends all
  packets of that slice to the same engine, in order, and sets ``last`` on the last one.
- A packet has one header word and at most four payload words and is closed by ``s_axis_tlast``. Its engine
  field is below ``ENGINES``, because a packet to another engine number is dropped without a credit.
- Configuration packets take effect in stream order. A slice whose first packet comes before a table write
  is decoded with the old table.
- The sender is reset by ``fabric_rst_n`` together with the block. After a core reset alone it must wait for
  ``s_axis_tready``, which stays low until an idle message has been sent for every engine. Packets of slices
  that the core reset ended are dropped and credited if the sender still sends them.

Slices cut by either reset must be sent again. After a fabric reset their end entries carry the aborted bit,
and after a core reset they leave no end entry at all.

Placement in the SoC
--------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbor
   * - west
     - ``s_axis_*``, ``in_credit_*``, ``fabric_clk``, ``fabric_rst_n``
     - memory fabric, which is far away (input and output delay 625 ps, 10 fF loads)
   * - east
     - ``roi_q_*``, ``bg_q_*``
     - the pipes, abutting the edge (input and output delay 360 ps, 5 fF loads)
   * - south
     - ``clk``, ``rst_n`` at the center, ``scan_*`` outside the engine macro rows
     - clock and reset distribution, scan controller

The block routes signals on M1 to M7 and its power mesh on M8 and M9, so no SoC signal may cross it.

Power
-----

VDD and VSS are fed from bumps over the block, each rail on a 50 um pitch, with the rails offset by 25 um.
Each bump lands on an M9 strap of its rail, and the block's grid carries the current down through the M8
and M9 mesh, the straps on M5 and M6, and the followpin rails on M1 and M2.

The block is held to a static IR drop of 2% of the supply on each rail, measured from one feed point per bump
on the M9 strap under it. The drop of the package and bumps adds to this, so the SoC budgets its own share
apart from the block's. The SRAM powers in the block's reports are assumed values (1.5 mW per SRAM and 3 mW
per 256x128 bank), and every figure that depends on the SRAMs' typical-only views is an estimate.

Hand-off views
--------------

The Makefile builds these views for each revision from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed layout. The SRAMs are empty cells, because the kit has only abstracts of them, and the SoC
       merges their layouts.
   * - LEF
     - The abstract with the outline, the signal pins and their layers, the supply pins on M9, and
       obstructions over the block.
   * - Liberty
     - Timing views at SS and FF, each written from the routed database.
   * - Netlist
     - The routed Verilog netlist with its scan chains, the SRAMs as instances of the kit macros.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes.

With them come each revision's routed database, the scripts of the late changes with their equivalence
proofs, and the timing, idle-power and IR reports.

Revisions
---------

Three revisions are built. They share the outline, pins, macros, clock tree and power grid, so any one can
replace another without a change to the SoC floorplan. Their netlists, Liberty views and parasitics differ.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Use
   * - base
     - none
     - current streams
   * - eco1
     - A neighbor macroblock of the other layer counts as unavailable when context increments are derived.
     - streams coded under the context-selection corrigendum, once it is approved
   * - eco2
     - When the offset reaches the range, the engine abandons the slice, and its end entries on both queues
       carry the aborted bit and the error bit (tag bit 117).
     - once the reconstruction team approves the error tag
