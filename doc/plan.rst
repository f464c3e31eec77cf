Block plan
==========

Dingle-ED is the CABAC entropy decoder and ROI-layer syntax parser of the NVR decoder SoC. It decodes the
slice data of SVAC streams in multi-channel search playback, whose peak is about 4 Gbin/s. Slices arrive on
a 64-bit AXI4-Stream from the memory fabric, are decoded by ``ENGINES`` parallel engines (six are planned),
and leave as 128-bit syntax entries on two queues, one for the ROI layer and one for the background layer.
The block is implemented flat in ASAP7 as one level, ``dingle_ed``, with a core clock of 1.11 GHz.

Data flow
---------

``axis_rx`` registers the stream on ``fabric_clk`` and frames its packets. The words are written into a
128-word FIFO on a single-port SRAM, whose read side passes them through a four-entry Gray-pointer FIFO into
the ``clk`` domain. There the dispatcher decodes each packet header. Configuration packets go to
``context_init``, which holds the two init tables and the map from slice type to table. Slice packets go to
the engine named in their header, one payload word a cycle, and a credit is returned on ``in_credit_*`` when
a packet has left the engine's input buffer.

When the first packet of a slice is forwarded, ``context_init`` computes the context states from the slice QP
and writes them into both layer banks of the engine, 4 contexts a cycle for 256 cycles. The engine then
decodes the macroblock layer. Its syntax parser selects contexts from the left and top neighbors, decodes the
per-macroblock layer flag, and packs the decoded elements into entries. ``layer_demux`` merges the entries of
all engines into the ROI and background queues by the layer flag, round robin over engines. Each queue holds
512 entries on two SRAM banks and drives a valid/ready port on the east edge.

Slices are interleaved across engines packet by packet. An engine takes a new slice only after it has been
announced idle on the credit port, and it holds at most two packets, so the FIFO head never waits for an
engine. The ports, packet formats, credits and resets are specified in :doc:`interface`, the decoding process
in :doc:`syntax`, and the internal interfaces in :doc:`units`.

Units
-----

Every unit is one module. The table gives each unit's clock, its root clock gate and the floorplan region
that holds it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Root gate
     - Region
   * - ``axis_rx``
     - ``fabric_clk``
     - none
     - west strip
   * - ``ingress_fifo``
     - both
     - write side
     - west strip
   * - ``credit_port``
     - both
     - none
     - west strip
   * - ``dispatcher``
     - ``clk``
     - none
     - west strip
   * - ``context_init``
     - ``clk``
     - one
     - west strip
   * - ``engine`` (``ENGINES`` copies)
     - ``clk``
     - one each
     - engine tile
   * - ``layer_demux``
     - ``clk``
     - none
     - east strip
   * - ``entry_queue`` (two copies)
     - ``clk``
     - one each
     - east strip

SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``sram_*``, ``clock_gate``,
``sync_bit``, ``reset_sync`` and ``cdc_fifo``.

Engine
~~~~~~

The engine decodes one regular bin or two bypass bins a cycle, in the structure of *High-performance CABAC
decoder VLSI design and implementation*, chapter 3. The only loop that must close in one cycle is the bin
recurrence. It runs from the state, range (9 bits) and offset (9 bits) registers through the rLPS table
(64 states by 4 quarters, built as logic, with range minus rLPS formed for all four quarters in parallel),
the comparison with the offset, the MPS or LPS choice, renormalization by a shift amount stored with the
table, and the state transition. The offset is held as range minus offset minus 1, so the comparison is one
of that value with rLPS, and a least probable symbol only shifts it. New offset bits come from a 64-bit
bitstream window register, whose barrel shift and refill from the input buffer run one cycle behind the
recurrence.

The next bin's context is selected one cycle ahead for both values of the current bin, and the final 2:1
choice is the last mux of the loop. When the next context is the current one, the updated state is
forwarded.

Contexts are used from a context window of 16 words (64 contexts) of registers, each word with a valid bit.
When the parser moves to a new syntax element, the element's words are loaded from the layer's bank in the
order the parser needs them, one a cycle. The first context is usable within 4 cycles of the request, bank
read included, and each later word arrives before its first use unless a write-back to the same bank takes
the port. The window is sized for the residual contexts of one block category (coded block flag,
significance, last and level, 44 contexts in 11 words) plus the first words of the next element, which the
parser requests while the current one decodes. Modified words are written back when they leave the window,
in cycles without a read. A read of a word whose write-back is pending is served from the write-back
register, matched on bank and word. The 4-cycle bound is checked by the context-window assertion in the
engine RTL.

The contexts of ``mb_skip_flag`` and ``mb_layer_flag`` (contexts 0 to 7) are shared by both layers and held
in registers of the engine, because the layer of a macroblock is not known until its layer flag is decoded.
The layer flags of the left and top neighbors are kept beside the context-select logic, the top one in the
line buffer word of the macroblock above. If the queue of an entry is full, the engine stalls.

Memories
--------

Every memory is a single-port macro of the kit (one read or one write a cycle). There are 3 per engine and 7
shared, so six engines would use 25 and the four of the built block use 19.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count (four engines)
     - Size (um)
     - Area (um2)
   * - Context bank, one per engine and layer, 1,024 contexts of 8 bits
     - fakeram7_256x32
     - 8
     - 8.36 x 42.0
     - 2,809.0
   * - Top-neighbor line buffer, one per engine, 256 macroblocks of 64 bits
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - 2,809.0
   * - Init table for I and P slices, 1,024 (m, n) pairs each
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - Queue bank, two per queue
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - 5,617.9
   * - Ingress FIFO storage
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361.2
   * - Total
     -
     - 19
     -
     - 13,001.5

The line buffer covers pictures up to 4,096 pixels wide (256 macroblocks of 16 pixels). All macros have a
typical-only Liberty view, so their timing carries a 10% derate and every figure that depends on them is an
estimate. Their pins are on M4 along the left edge, so they are never rotated, only mirrored (MY) to face
their pins toward the logic that uses them. The kit ships only an empty stub for fakeram7_128x64, and the
project writes its behavioral model.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Domain
   * - ``clk``
     - 1.11 GHz (0.9009 ns)
     - 100 MHz (10 ns)
     - 27.03 ps, 300 ps in shift
     - everything but the ingress write side
   * - ``fabric_clk``
     - 800 MHz (1.25 ns)
     - 100 MHz (10 ns)
     - 37.5 ps, 300 ps in shift
     - ``axis_rx``, FIFO write side, credit port outputs

The two clocks are asynchronous. Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. Timing
is signed off at SS (0.63 V, 100 C) with 5% OCV for setup and hold, and at FF for hold.

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0 and the clocks run at their
functional periods. In ``shift``, both are 1 and both clocks run at 10 ns. Capture is timed in ``func``.

Each domain has its own active-low reset (``rst_n``, ``fabric_rst_n``). It is asserted asynchronously into a
``reset_sync``, released after two stages, and passed through two more registers, so every register of the
domain enters and leaves reset on the same clock edge. All other flops have a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Each reset is also carried into the other domain, with asynchronous
assertion and synchronized release. In ``scan_mode`` the synchronizers are bypassed by the reset ports. What
a reset of one domain alone does at the ports, and the minimum reset pulse, are given in :doc:`interface`
(Resets).

Every root clock gate is forced open while its domain is in reset and for two cycles after release, so the
synchronous resets take effect behind it. The FIFO write-side gate is also held open while the core reset,
carried into the fabric domain, is active and for two cycles after, so a core reset clears the write pointer
even when the stream is idle.

Clock gating and scan
---------------------

Each engine, ``context_init``, each queue and the FIFO write side has a clock gate at the root of its
subtree, which makes eight root gates with four engines. A gate's enable is a register placed beside the gate
and clocked from the same early tap, so the enable path has almost a full cycle. The unit runs one cycle
after its enable is requested. The dispatcher wakes an engine when it decodes the header of a slice's first
packet and holds that packet at the FIFO head until the engine's enable register is set. The gate closes
again when the engine's ``active`` output falls. The test enable of every gate is ``scan_en``.

The port registers of ``axis_rx`` and the credit port stay on the ungated ``fabric_clk``, and the dispatcher
and ``layer_demux`` on the ungated ``clk``. Synthesis infers leaf gates on their register banks that share an
enable. With the engines idle and the FIFO empty, only the dispatcher's control, the credit logic and the
roots of the trees toggle. The idle standard-cell power must stay within 15% of full load.

Full scan uses 16 chains, each within one clock domain. Chain 0 holds the ``fabric_clk`` flops, and chains 1
to 15 hold the ``clk`` flops, balanced to within 10% of each other. Flops are replaced by SDFH scan flops after
the floorplan and stitched by location after the first global placement. The flops of ``reset_sync`` have an
asynchronous reset and are not scanned. No chain ends on the first stage of a synchronizer.

Throughput
----------

Each engine must average at most 1.5 busy cycles per bin on the sustained workload, with busy cycles counted
as :doc:`interface` (Throughput) defines them. Six engines then deliver 6 x 1.11 / 1.5 = 4.44 Gbin/s, 11%
above the 4 Gbin/s peak.

The 256-cycle initialization counts in the busy cycles. At about 1.1 cycles per bin in steady decoding, a
slice of N bins averages (256 + 1.1 N) / N cycles per bin, which reaches 1.5 at N = 640. With the cycles of
slice start and end, a slice needs about 700 bins. The sustained workload therefore uses several channels and
mixed I and P slices of 2,000 bins or more, which at 1.1 cycles per bin average about 1.23.

The stream carries 64 bits at 800 MHz (51.2 Gb/s), of which the engines need about a tenth. FIFO writes have
priority, and after a read has waited 8 cycles the stream is stalled for one. Because the stall and the write
each pass a register, a stream that never pauses leaves the read side only one word in 13 cycles (3.9 Gb/s),
which is less than the engines need. Slice data holds the stream at that rate only for a burst, because the
sender has credits for at most two packets per engine (40 words with four engines), and while the stream
pauses the read side can take a word every second cycle. A long run of configuration packets, which take no
credit, can keep the read side at one word in 13 cycles until the FIFO is nearly full. The FIFO holds 128
words, which covers the credited slice data of six engines (6 x 2 packets x 5 words = 60 words) plus
configuration bursts.

Timing budgets
--------------

Core cycle
~~~~~~~~~~

The bin recurrence must close in one ``clk`` cycle at SS with OCV.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 900.9
   * - Setup uncertainty (3%)
     - -27.0
   * - Setup of the scan flop
     - -24
   * - Remainder, divided by 1.05 for the late derate
     - 809.4
   * - Clock-to-output of the scan flop
     - -73
   * - Logic
     - 736

OCV on the unshared ends of the clock tree takes a few more picoseconds, which leaves about 730 ps of logic.
That is roughly 21 levels of LVT logic at about 35 ps each. The recurrence is built for about 19 levels to
leave room for the wire of the dense engine tile. SLVT cells (at most 25% of cells) are kept for the paths
that still miss after placement.

Clock tree
~~~~~~~~~~

The clock pin is at the center of the south edge, and the farthest sink is about 312 um of wire away
(120 um across and 192 um up for the first outline). A trunk on M7 with a wide, double-spaced rule and
large buffers runs to the core center, and a balanced tree on M6 and M7 feeds the root gates.

.. list-table::
   :header-rows: 1

   * - Stage at SS
     - Budget (ps)
   * - Trunk, pin to core center
     - 80
   * - Root gate and its enable stage
     - 70
   * - Leaf distribution
     - 150
   * - Total
     - 300
   * - Limit
     - 380

That leaves 80 ps of margin at SS. The gating check of each root gate is timed against the early tap that
clocks its enable register.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. Every output is driven by a register,
and every input is registered at the block edge except ``roi_q_ready`` and ``bg_q_ready``, which drive the
enables of the queue output buffers directly. Every input is assumed to be driven by a BUFx4_ASAP7_75t_L.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Edge
     - Outside delay
     - Load
     - Left inside
   * - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid``
     - ``fabric_clk``
     - west
     - input 625 ps
     -
     - 564 ps to the port register
   * - ``s_axis_tready``, ``in_credit_*``
     - ``fabric_clk``
     - west
     - output 625 ps
     - 10 fF
     - 588 ps from the port register
   * - ``roi_q_data``, ``roi_q_valid``, ``bg_q_data``, ``bg_q_valid``
     - ``clk``
     - east
     - output 360 ps
     - 5 fF
     - 514 ps from the output buffer
   * - ``roi_q_ready``, ``bg_q_ready``
     - ``clk``
     - east
     - input 360 ps
     -
     - 490 ps to the output buffer enables
   * - ``scan_in``, ``scan_out`` in ``func``
     - chain 0 ``fabric_clk``, others ``clk``
     - south
     - 360 ps
     - 5 fF
     - the rest of the period
   * - ``scan_*`` in ``shift``
     - both
     - south
     - 4 ns
     - 5 fF
     - 5.7 ns
   * - ``rst_n``, ``fabric_rst_n``
     - asynchronous
     - south, west
     - maximum delay 0.9 ns
     -
     -

The input delay of 625 ps, half the fabric period, allows for the distance to the memory fabric. The queue
delay of 360 ps is short because the pipes abut the east edge. The remainders are the period less the
outside delay and the setup uncertainty, and for inputs also the 24 ps setup.

Crossings
~~~~~~~~~

Every crossing between the domains goes through ``sync_bit``, ``reset_sync`` or ``cdc_fifo``. Each is bounded
by ``set_max_delay`` of 0.9 ns, ignoring clock latency, with ``set_false_path -hold``. The bound is just under
one ``clk`` period, so the bits of a Gray pointer arrive within one cycle of the faster clock.

Floorplan
---------

Outline
~~~~~~~

The core area is the synthesized cell area, counted with scan flops, plus the macro area, divided by the
starting utilization of 0.56. The core is a rectangle of width to height 1.25, inset about 2 um from the die
edge. The first estimate below, made for six engines, is replaced by the first synthesis. At four engines the
synthesized cell area with scan flops is 10,983 um2 and the macro area 13,001 um2, so the core is
231.552 x 185.220 um (:doc:`../runs/02_four_engines`). The outline is fixed at RTL freeze (commit
``1bc8ebd``, with the leaf clock gates of synthesis): a core of 230.526 x 184.410 um, ratio 1.250 and
utilization 0.559, inside a die of 234.630 x 188.730 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First estimate
   * - Cell area with scan flops
     - 10,000 um2
   * - Macro area, six engines
     - 15,810 um2
   * - Core area, (10,000 + 15,810) / 0.56
     - 46,090 um2
   * - Core, width sqrt(1.25 x 46,090) and height width / 1.25
     - 240 x 192 um
   * - Die
     - 244 x 196 um

The 44% of the core left free takes the taps, the clock tree, hold buffers and timing repair.

Regions
~~~~~~~

The regions follow the data flow from west to east. The engine tiles take what remains between the two
strips. In the first outline that was (240 - 24 - 54) / 3 = 54 um wide and 192 / 2 = 96 um high for six
engines. With four engines in two rows of two in the 231.552 x 185.220 um core, a tile is
(231.6 - 24 - 54) / 2 = 77 um wide and 92.6 um high.

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - West strip
     - about 24 um
     - The FIFO and the two init tables in one column against the north part of the west edge (105.6 um
       high), mirrored so their pins face east. ``axis_rx``, the credit port, the dispatcher and
       ``context_init`` sit east of the column and in the rest of the strip below it (about 85 um), where
       the stream and credit pins are.
   * - Engine array
     - ENGINES / 2 tiles
     - ``ENGINES`` tiles in two rows, the first half of the engines in the north row from west to east and
       the rest in the south row. The three macros of a tile stand in a row against the
       north edge (north row) or the south edge (south row), unrotated. The engine's logic fills the tile
       between its macros and the middle of the core.
   * - Middle band
     - across the array
     - Packet routing from west to east and entry buses back east, with one register stage at each tile
       boundary, so no wire of the band spans more than one tile in a cycle.
   * - East strip
     - about 54 um
     - ``layer_demux`` and both queues. The four banks stand in two columns facing a 20 um logic channel,
       the west column mirrored and the east column unrotated (16.72 + 20 + 16.72 = 53.4 um). Each queue's
       two banks face each other across the channel, ROI north and background south (84 + 24 + 84 = 192 um).
       The output registers sit in the 24 um gap between the pairs and at the mouth of the channel.

A tile's macros are 33.4 um wide together (two 8.36 um context banks and the 16.72 um line buffer). With a
6 um channel on the pin side of each and a 2 um halo at the tile's edge, the row takes 53.4 um of the 54. The
channels carry the pin escapes and the hold buffers that the macro inputs need at every corner.

Around each macro a halo of about 2 um keeps cells out. Macros stand flush with the core edge, because rows
narrower than 14 um beside a macro get no tap. Apart from its macro row and halo, a tile has about
54 x 52 um for logic.
Each engine's logic is kept below 70% local density there, so each late change has room for its 300 cells
beside the context-select logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
   * - ``s_axis_*``, ``in_credit_*``, ``fabric_clk``, ``fabric_rst_n``
     - west
     - below the macro column, beside ``axis_rx`` and the credit port
   * - ``roi_q_*``
     - east
     - north half
   * - ``bg_q_*``
     - east
     - south half
   * - ``clk``, ``rst_n``
     - south
     - center
   * - ``scan_*``
     - south
     - outside the engine macro rows

The east edge carries 260 signal pins. They use M4 in the 24 um gap and M6 across the east bank column,
because the banks block only M1 to M4.

Power grid
----------

Signal routing uses M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - followpin rails along the cell rows
   * - M5, M6
     - straps
   * - M7
     - signal and the clock trunk
   * - M8, M9
     - main mesh, with the M9 straps under the bumps

The SoC feeds VDD and VSS from bumps over the block, each rail on a 50 um pitch, with the two rails offset by
25 um. The first outline has 12 to 20 bumps per rail, depending on where the SoC's bump grid falls. The
block assumes a bump field centred on its die, which gives 20 bumps per rail on the frozen outline. Sign-off
places one feed point per bump on the M9 strap under it. The M8 and M9 mesh runs seven straps of each rail
per 50 um, 2.0 um wide, so every bump has a strap of its rail under it, and it reaches every M5 strap by
stacked vias. A bump field placed otherwise needs the mesh and the feed points moved with it.

Static IR drop must stay within 2% of the supply on each rail. Sign-off computes it at the typical corner,
where that is 14 mV of 0.7 V. The SRAM powers are assumed, not taken from the kit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count (four engines)
     - Assumed power (mW)
     - Total (mW)
   * - fakeram7_256x32
     - 8
     - 1.5
     - 12.0
   * - fakeram_256x64
     - 6
     - 1.5
     - 9.0
   * - fakeram7_128x64
     - 1
     - 1.5
     - 1.5
   * - fakeram_256x128
     - 4
     - 3.0
     - 12.0
   * - Total
     - 19
     -
     - 34.5

The kit's SRAM Liberty already charges 1.345 pJ on each clock edge, about 3 mW per SRAM at 1.11 GHz, and
sign-off adds its macro powers on top of Liberty. Both together would charge about 117 mW of SRAM load
instead of 43.5 mW at six engines (34.5 mW at the four built). Sign-off is therefore given run-time copies of the SRAM views under ``build/`` with their
internal power removed and their timing unchanged, written by the SRAM view script, and the assumed powers
are added as macro powers.

Late changes
------------

After netlist freeze the clock tree, macros, pins and power grid are frozen. Each late change is a script on
the base routed database and may add or resize up to 300 cells and move up to 1,000. New flops join existing
clock leaves and scan chains. Any RTL or test change is a patch that the build applies to a copy of the
sources. Two revisions are built from the base, each with one change, and each keeps the base targets.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Provision in the base
   * - eco1
     - A neighbor macroblock of the other layer counts as unavailable when context increments are derived.
       The rule applies to the elements decoded after ``mb_layer_flag``, because the macroblock's own layer is
       not known before it.
     - The neighbors' layer flags are registered beside the context-select logic, the left one in the
       snapshot of its record and the top one in the registered sum of both, so the change masks the
       neighbors where the parser reads them. The engine tiles keep 30% free for the added cells.
   * - eco2
     - When the offset reaches the range after a bin (offset at least range), the engine abandons the
       slice. Its end entries carry the aborted bit and the error bit (tag bit 117) on both queues.
     - The error bit has its place in the stored word, with its SRAM data input tied low in the base. The
       abort path of a truncated slice already emits end entries on both queues, and the drain after a
       slice end returns the credits of its remaining packets. The change adds the comparison, the abort
       trigger and about 25 flops that carry the bit to the banks, under 300 cells.

Each revision is signed off with the base limits, a ``[frozen]`` table and its own limits on cells added and
moved, as the variants ``dingle_ed-eco1`` and ``dingle_ed-eco2`` of one configuration.

The base leaves little hold headroom. Sign-off measures +7.9 ps at FF (:doc:`../runs/10_placement_weights_signoff`)
and the flow's own final report +3.4 ps, because the flow repairs hold with a margin of 0 and its extraction
differs from sign-off's. A late change adds cells beside the recurrence, whose short paths set this margin. The
late-change script therefore times the revision at SS and FF on extracted wires after its incremental route,
and repairs hold only at the endpoints that the change made miss, so that no endpoint that still meets hold
gets a buffer and the cell limit is spent on the change. Sign-off then holds each revision to hold at SS and
FF with OCV and uncertainty, as it holds the base.

Size
----

``ENGINES`` is planned at 6 and accepted from 3 to 7. It is set after the first synthesis of the full design
to the value that brings the block nearest 80,000 instances, counted as the cells of the synthesized netlist
plus the macros. With E the cells of one engine and S the cells outside the engines, the count is
S + ENGINES x (E + 3) + 7. If even three engines give more cells than sign-off fits on one machine (about
110,000 in one level), ``ENGINES`` may go below 3.

The first synthesis at six engines (:doc:`../runs/01_first_synthesis`) gave E = 14,325 and S of about 20,300,
so 106,285 instances. Four engines give about 77,600 and five about 91,900, so ``ENGINES`` is 4. The
synthesis at four engines (:doc:`../runs/02_four_engines`) gave 74,311 cells, E = 14,236 and S = 17,367,
which with the 19 macros makes 74,330 instances. The count of the current netlist is in the README.

The sign-off limits give a size ceiling of 160,000 cells, twice the planned 80,000 instances, because
synthesis settings alone move the cell count by half. Sign-off holds the synthesized count to 1.5 times that
ceiling, so the check bounds the size and the plan's 80,000 is the target that ``ENGINES`` is chosen for.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Macros
     - Macro area (um2)
     - Throughput at 1.5 cycles per bin (Gbin/s)
   * - 3
     - 16
     - 11,597
     - 2.22
   * - 4
     - 19
     - 13,001
     - 2.96
   * - 5
     - 22
     - 14,406
     - 3.70
   * - 6
     - 25
     - 15,810
     - 4.44
   * - 7
     - 28
     - 17,215
     - 5.18

Throughput follows the engine count. Below six engines the block no longer covers the 4 Gbin/s peak. At four
engines and the measured 1.196 cycles per bin it decodes 4 x 1.11 / 1.196 = 3.7 Gbin/s, and the speed grade
(`Speed grade 1.25 GHz`_) covers the peak. The
engine field of a header has 3 bits, so seven engines remain addressable, and their credited data
(7 x 2 x 5 = 70 words) still fits the FIFO.

Speed grade 1.25 GHz
--------------------

The speed grade ``dingle_ed-1g25`` is today's function, the base RTL with the changes of eco3,
implemented flat at a core clock of 1.25 GHz (800 ps). It keeps the base's die and core outline, its pin
positions and order, and its M8 and M9 grid with the same feed points, so it takes the base's place in the
SoC without a change to the floorplan. ``ENGINES`` is 4, with the same 16 scan chains and root clock gates.
The fabric clock (800 MHz) and the scan shift (100 MHz) do not change. The macro placement and the floorplan
script are the base's, and the floorplan takes every signal pin from the base's routed layout, because the pin
placer follows the netlist. Synthesis, placement, clock tree and routing are the grade's own.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dingle_ed``
     - ``dingle_ed-1g25``
   * - Function
     - base RTL
     - base RTL with the changes of eco3
   * - ``clk``
     - 1.11 GHz (900.9 ps)
     - 1.25 GHz (800 ps)
   * - Setup uncertainty of ``clk`` (3%)
     - 27.03 ps
     - 24 ps
   * - Bound of every crossing
     - 0.9 ns
     - 0.8 ns
   * - Throughput on the workload
     - 4 x 1.11 / 1.196 = 3.7 Gbin/s
     - 4 x 1.25 / 1.200 = 4.17 Gbin/s
   * - Synthesis
     - default effort
     - high effort
   * - Repairs
     - aim at sign-off through the router's margin factors
     - timed as sign-off times, with a 10 ps setup guard band and a 6 ps hold margin

The grade covers the 4 Gbin/s peak, which four engines at 1.11 GHz miss. The workload takes 1.200 cycles per
bin at the grade's clock against 1.196 at the base's (run 28). The stream's clock stays at 800 MHz, and the
cause of the difference was not measured.

.. image:: images/layout_1g25.png
   :width: 480
   :alt: placed layout of dingle_ed-1g25

The picture shows the grade's placed layout at commit ``131e739`` (``make GRADE=1g25 readme-picture``), with
the base's macros and pins and the grade's own cells.

Cycle budget
~~~~~~~~~~~~

The budget is derived as the base's, at the grade's period.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 800
   * - Setup uncertainty (3%)
     - -24
   * - Setup of the scan flop
     - -24
   * - Remainder, divided by 1.05 for the late derate
     - 716.2
   * - Clock-to-output of the scan flop
     - -73
   * - Logic
     - 643

That is about 18 levels of LVT logic at 35 ps, one level fewer than the base's recurrence was built for.
The grade is therefore synthesized at the 800 ps target and at high effort, and its repairs may use SLVT cells
within the 25% limit. At the default effort the estimate of synthesis missed 800 ps by 20 ps on the engines'
``bin_count`` increment, and at high effort by 7 ps, with fewer cells (:doc:`../runs/27_grade_first_layout`).

Area budget
~~~~~~~~~~~

The outline is the base's, so the cell area may grow only until the starting utilization leaves the band
of 0.56 plus or minus 0.02. With the macros at 13,001.5 um2 in a core of 230.526 x 184.410 um (42,511 um2),
the cells with their scan twins may take 0.58 x 42,511 - 13,001.5 = 11,655 um2, 8.2% more than the base's
10,776.0 um2.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Synthesized area (um2)
     - Cell area with scan twins (um2)
     - Starting utilization
   * - base, 900.9 ps
     - 71,486
     - 22,480.4
     - 10,776.0
     - 0.559
   * - grade, 800 ps, high effort (run 27)
     - 69,137
     - 22,332.5
     - 10,628.2
     - 0.556
   * - grade with the start-reset fix (run 30)
     - 68,916
     - 22,319.3
     - 10,614.9
     - 0.556

The figures are those of synthesis in :doc:`../runs/27_grade_first_layout` and
:doc:`../runs/30_start_reset`. Synthesis at the target stayed below the base's cell area, and the extra room
of the budget was not used.

SRAM power
~~~~~~~~~~

The SRAM powers assumed for the IR drop are the base's, scaled from 1.11 to 1.25 GHz for the macros on
``clk`` and rounded up. The ingress FIFO stays at 1.5 mW, because it runs on ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Clock
     - Assumed power (mW)
     - Total (mW)
   * - fakeram7_256x32
     - 8
     - ``clk``
     - 1.7
     - 13.6
   * - fakeram_256x64
     - 6
     - ``clk``
     - 1.7
     - 10.2
   * - fakeram7_128x64
     - 1
     - ``fabric_clk``
     - 1.5
     - 1.5
   * - fakeram_256x128
     - 4
     - ``clk``
     - 3.4
     - 13.6
   * - Total
     - 19
     -
     -
     - 38.9

The limit of 2% per rail and the feed points are the base's.

Crossing bound
~~~~~~~~~~~~~~

Every crossing and both reset ports are bounded by ``set_max_delay`` of 0.8 ns, one core period, so the bits
of a Gray pointer still arrive within one cycle of the faster clock. Both grades read the same constraints,
which take the core period, its setup uncertainty and this bound from ``CORE_PERIOD``,
``CORE_SETUP_UNCERTAINTY`` and ``CROSSING_BOUND`` (in ps) and use the base's 900.9, 27.03 and 900 when a
variable is unset or empty.

No exception lies inside one clock, so none needs a proof or an assertion. The ten exceptions are those of
the crossings and the reset ports, and sign-off's exception checks passed on them at 800 ps in run 28, where
they cover 3,632 endpoints, as on the base.

Repairs
~~~~~~~

The grade's repairs time the layout without the router's margin factors (``REPAIR_AIM = 0``) and keep a
guard band of their own, 10 ps for setup (``SETUP_MARGIN``) and a hold margin of 6 ps after the clock tree
and 3 ps after routing (``HOLD_MARGIN = 6``).

The setup guard band covers the difference between the flow's extraction and sign-off's. Timed at 800 ps
with the factors off, the routed base read its worst 2,000 endpoints 6.5 ps below sign-off at the median
(:doc:`../runs/26_grade_base_timing`). With the factors the hold repairs had also put five hold buffers
(143 ps) on ``bg_q_ready``, whose hold at FF they read as +16.0 ps against +37.3 ps without them. That input is
the only path of the base that fails at 800 ps (-13.2 ps at sign-off).

The hold margin covers the way the flow reads hold. Its repairs load the slow and fast corners in one
session, while sign-off times each corner alone. On the grade's first layout the flow read +0.30 ps on
``scan_in[11]`` into the first flop of chain 11, where sign-off read -1.3 ps at SS and -0.6 ps at FF
(:doc:`../runs/27_grade_first_layout`).

Placement is aimed within 40 ps of met (5% of the period), with scan flops, clock gates, OCV and uncertainty
in. Routing starts once the flow's timing after the clock tree's repair is within about 10 ps of met, since
the flow reads the placed and clock-tree stages well below sign-off.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The grade is signed off as ``dingle_ed-1g25``, with its own configuration and limits. The limits are the
base's at an 800 ps core clock, with the crossing bound and SRAM powers above and a throughput goal of at
least 4 Gbin/s. The goal divides by the period less any negative setup slack, so a grade that misses timing
does not show 4.18 Gbin/s. Each mode passes the grade's core period, uncertainty and bound to the shared
constraints as variables. A ``[frozen]`` table starts from the base's routed DEF and keeps its ports, pins,
pin order and outline and its M8 and M9 shapes. The clock tree is the grade's own and is not frozen. The
project's own checks run on the grade as on the base, and the four-state simulation runs at the grade's core
clock.

Sign-off and own checks
-----------------------

The sign-off command runs on ``dingle_ed`` in both modes, on the speed grade ``dingle_ed-1g25`` and on each
revision. The project's own scripts measure what it does not.

.. list-table::
   :header-rows: 1

   * - Target
     - Checked by
   * - SLVT share of cells
     - SLVT share script
   * - Clock insertion delay at SS
     - clock insertion script
   * - Idle standard-cell power against full load at SS (engines idle, input empty)
     - idle-power script
   * - Outline ratio, starting utilization, halos, pin sides, macro orientation, chains, routing layers
     - floorplan check
   * - Shift through every chain
     - scan shift simulation
   * - No control output unknown after reset
     - four-state reset simulation
   * - At most 1.5 busy cycles per bin
     - ``FIGURE cycles_per_bin`` of the workload run, a sign-off goal
