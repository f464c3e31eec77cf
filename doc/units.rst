Units and internal interfaces
=============================

The top level ``dingle_ed`` has the parameter ``ENGINES`` and contains the units below. Every unit is one
module in ``rtl/``, and every register of a domain is reset synchronously by that domain's ``rst`` (active
high), which the reset logic derives from its port (see :doc:`interface`, Resets).

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``axis_rx``
     - ``fabric_clk``
     - stream port registers, packet framing, ``s_axis_tready``
   * - ``ingress_fifo``
     - both
     - 128-word storage on ``sram_128x64`` with a 128-bit flop array for ``tlast``, read into a 4-entry
       ``cdc_fifo`` towards ``clk``
   * - ``credit_port``
     - both
     - credit and idle messages through a ``cdc_fifo`` to the registered ``in_credit_*`` outputs
   * - ``dispatcher``
     - ``clk``
     - packet decoding, engine state, packet routing, initialization requests, configuration packets, idle
       messages, engine wake-up
   * - ``context_init``
     - ``clk``, gated
     - slice-type map, configuration buffer, and one ``context_init_table`` per init table with its
       ``sram_256x64``, its order of initializations and writes, and the context state computation
   * - ``engine``
     - ``clk``, gated
     - input buffer, bitstream window, arithmetic decoder, context window and two ``sram_256x32`` banks,
       syntax parser, neighbor store with ``sram_256x64`` line buffer, entry packer
   * - ``layer_demux``
     - ``clk``
     - round robin of engine entries into the two queues
   * - ``entry_queue``
     - ``clk``, gated
     - 512 entries on two ``sram_256x128`` banks, holding register, two-entry output buffer
   * - ``reset_ctrl``
     - both
     - a ``reset_sync`` for each reset in each domain, the forcing of the root gate enables
   * - ``reset_sync``, ``sync_bit``, ``cdc_fifo``, ``clock_gate``, ``sram_*``
     - 
     - wrappers and crossings

Dispatcher to engine
--------------------

The dispatcher moves the payload words of an engine's packets into its input buffer, one word a cycle. It
never sends more than the engine's credits allow, so the buffer has no ready signal.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (engine)
     - Meaning
   * - ``pkt_valid``
     - in
     - a word this cycle
   * - ``pkt_data[63:0]``
     - in
     - payload word
   * - ``pkt_head``
     - in
     - the word is the slice header (first payload word of a first packet)
   * - ``pkt_channel[4:0]``
     - in
     - channel, with ``pkt_head``
   * - ``pkt_end``
     - in
     - last word of its packet
   * - ``pkt_slice_last``
     - in
     - with ``pkt_end``: the packet closes the slice
   * - ``pkt_empty``
     - in
     - a packet with no payload: ``pkt_end`` is 1 and the data is ignored
   * - ``credit``
     - out
     - pulse: the last word of a packet has left the buffer
   * - ``done``
     - out
     - pulse: the slice has ended, its end entries are queued and its packets are drained
   * - ``active``
     - out
     - the engine has a slice or a buffered word and needs its clock
   * - ``abort``
     - in
     - pulse: end the current slice as aborted (fabric reset)

The dispatcher counts an engine busy from the cycle in which it takes the header word of the slice's first
packet until ``done``. When it decodes the header of a first packet for an idle engine, it asserts that
engine's wake request and holds the packet at the FIFO head until the engine's gate enable is registered, so
no word reaches a stopped clock. The engine's clock stops again when ``active`` falls.

The ``pkt_*`` signals and ``abort`` pass one register stage between the dispatcher and each engine, and
``credit`` and ``done`` pass one on the way back. A first packet without payload words is dropped with a
credit and the engine stays idle. The dispatcher keeps the credits it owes each engine in a counter and hands
``credit_port`` one message a cycle, serving the engines in turn, and it waits while the port's
``cdc_fifo`` is full.

When the fabric reset reaches the core domain, the dispatcher drops the packet in progress and raises the
wake request of every engine and of ``context_init``, and ``abort`` follows one cycle later. An engine whose
slice has reached it, by payload word 0 with ``pkt_head``, stays busy until its ``done``. An engine whose
first packet's header word has been taken but whose payload word 0 has not been forwarded is still in
``S_IDLE`` and would ignore the abort, so the dispatcher clears its busy bit in the first cycle of the reset,
and the slice counts as never started. No busy bit is set in a cycle of either reset. Every engine gets an
idle message once the fabric domain is out of reset. The base keeps the busy bit of such an engine until a
core reset, so its stream stays closed (:doc:`design_review`, row 22).

An engine ignores ``abort`` while it has no slice. A busy engine drops every word that reaches it between
``abort`` and its ``done``, without a credit.

Initialization
--------------

When the dispatcher forwards the slice header word to an engine, it issues an initialization request in the
same cycle. Configuration packets go to ``context_init`` word by word. ``context_init`` takes the two kinds in
the order of the cycles they arrive in, and never in the same cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (context_init)
     - Meaning
   * - ``init_req_valid``
     - in
     - always accepted
   * - ``init_req_engine[2:0]``, ``init_req_slice_type``, ``init_req_qp[5:0]``
     - in
     - engine and slice header fields
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - configuration word handshake; ``cfg_ready`` is low while a complete packet waits in the buffer
   * - ``cfg_data[63:0]``, ``cfg_head``, ``cfg_end``
     - in
     - word, header flag, last word flag
   * - ``init_wr_en[e]``, ``init_wr_addr[e][7:0]``, ``init_wr_data[e][31:0]``
     - out
     - writes of both context banks of engine ``e``, one word a cycle
   * - ``init_done[e]``
     - out
     - pulse after the 256th word; the shared context registers are loaded from words 0 and 1
   * - ``abort``
     - in
     - pulse: cancel every queued or running initialization (fabric reset)
   * - ``active``
     - out
     - work is queued or running

An engine decodes nothing between its slice header and ``init_done``. It does not touch its banks while
``init_wr_en`` may be written.

Each table has its own queue of initializations in request order and serves one at a time. A table packet
is written once every initialization requested earlier on that table has read the table, and later
initializations on that table wait until the write is done. A slice-type map packet takes effect in the
cycle after its last word, so a request in that cycle already uses the new map. If a request and the last
word of a configuration packet meet in one cycle, the request counts as the earlier one.

An initialization writes words 0 to 255 in consecutive cycles, the first one 7 cycles after the request when
the table is free, and ``init_done[e]`` is high in the cycle after word 255. ``cfg_ready`` is low during
reset and from the cycle after the last word of a table packet until the packet is written. ``abort`` also
cancels a request of the same cycle and drops a configuration packet whose last word has not been taken. A
complete table packet is still written.

Engine to demux to queues
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (engine)
     - Meaning
   * - ``entry_valid``, ``entry_ready``
     - out, in
     - entry handshake
   * - ``entry_data[127:0]``
     - out
     - the entry with its tag
   * - ``entry_roi``, ``entry_bg``
     - out
     - destination queues; both for header and end entries

``layer_demux`` gives each queue a round robin over the engines. An entry for both queues is taken only in a
cycle where both queues accept it. Each queue input is ``wr_valid``, ``wr_ready`` and ``wr_data[127:0]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (layer_demux)
     - Meaning
   * - ``roi_wr_valid``, ``roi_wr_ready``, ``roi_wr_data[127:0]``
     - out, in, out
     - ROI queue input
   * - ``bg_wr_valid``, ``bg_wr_ready``, ``bg_wr_data[127:0]``
     - out, in, out
     - background queue input
   * - ``roi_wake``, ``bg_wake``
     - out
     - wake request of each queue's clock gate

``layer_demux`` holds one entry of each engine in a register, and ``entry_ready`` is low while that register
is full, so an engine can hand over an entry every second cycle. Header and end entries have a round robin
of their own and go ahead of entries for one queue. Their two copies are taken in the same cycle, and each
copy enters its queue as soon as that queue is ready. A wake request is high while the demux holds an entry
for the queue, which covers every cycle with ``wr_valid``.

One more register stage of one entry lies between each engine and ``layer_demux``. Its ``entry_ready`` is
also low while it is full, so the rate stays one entry every second cycle.

``entry_queue`` takes an entry while fewer than 512 entries wait behind its two-entry output buffer, so it
holds up to 514. ``wr_ready`` is a register, so it rises one cycle after a place is freed. An entry written in cycle
``t`` is on ``q_data`` in cycle ``t + 3`` at the earliest, and with ``q_ready`` held high the queue passes
one entry a cycle. Its ``active`` output is high while it stores an entry.

Clock gates
-----------

Every gated unit has one ``clock_gate`` at the root of its tree. The gate's enable is a register on the
ungated clock, beside the gate, so the unit runs one cycle after its enable is requested. An enable is set
during its domain's reset and for two cycles after, and otherwise by the unit's ``active`` output and its
wake request (from the dispatcher for an engine, from ``layer_demux`` for a queue, from the dispatcher for
``context_init``). The FIFO write side is enabled while either reset is active in the fabric domain, for two
cycles after, and while a word is offered or stored. The test enable of every gate is ``scan_en``.

The FIFO write side makes a read in a cycle with no write when a word is stored and the crossing has room,
and not in the cycle after a read, so a word read from the macro always fits the crossing. ``s_axis_tready``
falls when 124 words are stored, because four more can still be on their way from the port.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``sram_256x32``, ``sram_256x64``, ``sram_256x128``, ``sram_128x64``
     - ``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``
     - one access a cycle when ``ce`` is 1: a write when ``we`` is 1, else a read whose ``rdata`` is valid in
       the next cycle only
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - the kit's integrated clock gate; ``enable`` must come from a register on ``clk``
   * - ``sync_bit``
     - ``clk``, ``rst``, ``d``, ``q``
     - two-register synchronizer
   * - ``reset_sync``
     - ``clk``, ``arst_n``, ``scan_mode``, ``rst``
     - asserted asynchronously and released after two cycles, then two more registers, so ``rst`` (active
       high) enters and leaves reset on clock edges; in ``scan_mode`` ``rst`` follows the reset port
   * - ``cdc_fifo``
     - write side ``wr_clk``, ``wr_rst``, ``wr_valid``, ``wr_ready``, ``wr_data``; read side ``rd_clk``,
       ``rd_rst``, ``rd_valid``, ``rd_ready``, ``rd_data``
     - four entries of registers, Gray-coded pointers through ``sync_bit`` pairs
