Integration
===========

Dingle-ED is delivered as a hard block, ``dingle_ed``, placed between the memory fabric on its west side and
the reconstruction pipes on its east side. It takes slices on a 64-bit AXI4-Stream at 800 MHz, returns credits
to the sender on the same clock, and delivers decoded syntax entries on two 128-bit valid/ready queues at
1.11 GHz. Its outline is frozen at a die of 234.630 x 188.730 um around a core of 230.526 x 184.410 um, the
same for every revision.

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
  that the core reset ended are dropped and credited if the sender sends them before it starts a new slice on
  their engine. It must not send them after that, because the engine would take them as data of the new
  slice.

Slices cut by either reset must be sent again. After a fabric reset their end entries carry the aborted bit,
and after a core reset they leave no end entry at all. Both init tables and the map must also be written
again after either reset, because a configuration packet that is not yet written when the reset acts can be
lost, and a core reset can stop a table write part way.

The base revision has two faults at a fabric reset, which eco1, eco2, eco3 and the speed grade do not have:

- A fabric reset whose abort reaches an engine in the cycle that the engine pushes a slice's end entry makes
  the engine push a second, aborted end entry for that slice. A consumer that keeps the framing across a
  fabric reset must drop an end entry that follows an end entry of the same engine and channel.
- A fabric reset that comes after the header word of a slice's first packet has been taken and before the
  block has forwarded payload word 0 leaves that engine busy for good. Its idle message never comes and
  ``s_axis_tready`` stays low until ``rst_n`` is asserted. A sender that pauses inside a first packet meets it
  every time, and a stream that never pauses meets it in a window of one or two ``clk`` cycles at each slice
  start. With the base, the SoC must follow every fabric reset with a core reset.

In the revisions, a slice whose payload word 0 had not been forwarded when the fabric reset arrived counts
as never started and leaves no entry. A slice that had reached its engine is aborted as usual.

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
per 256x128 bank), and every figure that depends on the SRAMs' typical-only views is an estimate. These are
the timing of every path into or out of an SRAM (held with a 10% derate), the block's power and the IR drop.
The IR figures assume the bump field centred on the die, with the 20 bumps of each rail of the frozen
outline. A field that falls otherwise moves the feed points and must be checked again with the SoC's
bump map.

Hand-off views
--------------

The Makefile builds these views for each revision from a clean checkout, with ``make views`` for the base and
``make views-eco1``, ``make views-eco2`` and ``make views-eco3`` for the revisions, in ``build/dingle_ed/views`` and
``build/dingle_ed-REV/views``.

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
     - Timing views at SS (0.63 V, 100 C) and FF, each written from the routed database in a session that
       loads only its own corner, so that the fast view carries the fast clock-to-output. The views carry no
       input driver, because the SoC times the block with its own.
   * - Netlist
     - The routed Verilog netlist with its scan chains, the SRAMs as instances of the kit macros.
   * - SPEF
     - Parasitics extracted from the routed layout, one file for each of the two corners.
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes, one file for each, written from the routed
       database with the propagated clock tree.

With them come each revision's routed database, the scripts of the late changes with their equivalence
proofs, and the timing, idle-power and IR reports.

Revisions
---------

Four designs are built, the base and three revisions. They share the outline, pins, macros, clock tree and power grid, so any one can
replace another without a change to the SoC floorplan. Their netlists, Liberty views and parasitics differ.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Use
   * - base
     - none
     - the frozen start, which keeps the two faults at a fabric reset above
   * - eco3
     - An abort that reaches an engine in the cycle of its end entry's push leaves that entry as the slice's
       only end entry. A fabric reset before a slice's payload word 0 is forwarded frees its engine.
     - current streams
   * - eco1
     - A neighbor macroblock of the other layer counts as unavailable when context increments are derived.
     - streams coded under the context-selection corrigendum, once it is approved. It carries the change
       of eco3.
   * - eco2
     - When the offset reaches the range, the engine abandons the slice, and its end entries on both queues
       carry the aborted bit and the error bit (tag bit 117).
     - once the reconstruction team approves the error tag. It has the changes of eco3.

Each revision was built from the routed base by its script and signed off with the base's limits. The
figures and the state of each are in the README and in ``runs/``. Each late change stays within 300 cells
added or resized and 1,000 moved.

Speed grade
-----------

The speed grade ``dingle_ed-1g25`` carries the function of eco3 with ``clk`` at 1.25 GHz. It has the base's
die and core outline, pin positions and order, M8 and M9 grid and feed points, so it replaces the base in the
SoC floorplan without a change. The fabric side, the scan shift and the port delays in ns are the base's. On
the workload its four engines take 1.200 cycles per bin and decode 4 x 1.25 / 1.200 = 4.17 Gbin/s against
the base's 3.7 Gbin/s, so a SoC that must reach the 4 Gbin/s peak of multi-channel search playback needs the
grade.

Its synthesis, placement, clock tree and routing are its own, and so are its netlist, Liberty views,
parasitics and clock insertion delay. The SoC's ``clk`` tree must therefore be balanced against the grade's
Liberty views and not the base's. ``make views-1g25`` writes its views in ``build/dingle_ed-1g25/views``, with
the contents listed in `Hand-off views`_. Its IR reports assume 1.7 mW for each 256x32 and 256x64 SRAM on
``clk``, 3.4 mW for each 256x128 bank and 1.5 mW for the ingress FIFO on ``fabric_clk``. The grade's sign-off
state is given in the README.

What was not checked
--------------------

- DRC ran on the windows that the sign-off command draws, 92 of the die's 456, and markers of the 15 rules
  that stock ASAP7 blocks also break were counted but not judged. The router's own check covered the die.
- LVS traced the GDS's metal and vias to the cells' pins, because ASAP7 has no LVS deck, and no device was
  extracted. The SRAMs were checked as their LEF pins only.
- The SRAMs' internals, their power and their timing at SS and FF, for which the kit has no views.
- Gate-level simulation ran without cell delays, so glitch power is not in the power figures.
- The block was not timed inside the SoC, with the SoC's clock tree or package.
