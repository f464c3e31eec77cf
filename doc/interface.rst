Interface
=========

Dingle-ED takes slice data and configuration from the memory fabric on a 64-bit AXI4-Stream in the
``fabric_clk`` domain, returns credits to the sender on the same clock, and delivers 128-bit entries on two
queues in the ``clk`` domain. The decoding process behind the entries is in :doc:`syntax`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.11 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     - 
     - stream clock, 800 MHz, asynchronous to ``clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``fabric_clk``
     - stream word
   * - ``s_axis_tlast``
     - in
     - 1
     - ``fabric_clk``
     - last word of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``fabric_clk``
     - word valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``fabric_clk``
     - word accepted when high with ``s_axis_tvalid``
   * - ``in_credit_valid``
     - out
     - 1
     - ``fabric_clk``
     - one credit or idle message this cycle
   * - ``in_credit_engine``
     - out
     - 3
     - ``fabric_clk``
     - engine of the message
   * - ``in_credit_idle``
     - out
     - 1
     - ``fabric_clk``
     - 1 for an idle message, 0 for a credit
   * - ``roi_q_data``
     - out
     - 128
     - ``clk``
     - ROI queue entry
   * - ``roi_q_valid``
     - out
     - 1
     - ``clk``
     - entry valid
   * - ``roi_q_ready``
     - in
     - 1
     - ``clk``
     - entry taken when high with ``roi_q_valid``
   * - ``bg_q_data``
     - out
     - 128
     - ``clk``
     - background queue entry
   * - ``bg_q_valid``
     - out
     - 1
     - ``clk``
     - entry valid
   * - ``bg_q_ready``
     - in
     - 1
     - ``clk``
     - entry taken when high with ``bg_q_valid``
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - 
     - chain inputs, chain 0 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 16
     - 
     - chain outputs

Every output is driven by a register. Every input is registered at the block edge, except ``roi_q_ready``
and ``bg_q_ready``, which directly enable the queue output buffers. Before scan insertion ``scan_out`` is
tied low.

Stream packets
--------------

A packet is one header word and up to four payload words, closed by ``s_axis_tlast``. Words after the fourth
payload word of a packet are dropped. Header bits 63:62 give the type. The first packet of a slice must carry
at least the slice header word. Configuration packets take no credit, so ``s_axis_tready`` is also low while
the ingress FIFO is nearly full.

.. list-table:: Slice data header (type 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0
   * - 61:59
     - ``engine``
     - target engine
   * - 58:54
     - ``channel``
     - channel of the slice, taken from its first packet
   * - 53
     - ``first``
     - the slice's first packet; payload word 0 is the slice header
   * - 52
     - ``last``
     - the slice's last packet
   * - 51:0
     - reserved
     - ignored

.. list-table:: Configuration header (type 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 1
   * - 61:60
     - ``target``
     - 0 init table 0, 1 init table 1, 2 slice-type map, 3 none (packet dropped)
   * - 55:48
     - ``address``
     - table word of the first payload word; later words go to the next addresses, modulo 256
   * - 1:0
     - ``map``
     - with target 2: bit 0 is the table of I slices, bit 1 the table of P slices. The payload words of a map
       packet are ignored.

Packets of types 2 and 3 are dropped. A configuration packet takes effect only once its last word is
received. The map is 2'b10 after a core reset (I slices use table 0, P slices table 1). The init tables are
not initialized and keep their contents through either reset.

Credits and engine allocation
-----------------------------

Each engine has an 8-word input buffer, which is two credits of one packet each. The sender keeps a credit
count for each engine and sends a data packet only when that count is above zero. The block returns
messages on the credit port, at most one a cycle:

- A credit message (``in_credit_idle = 0``) returns one credit of ``in_credit_engine``.
- An idle message (``in_credit_idle = 1``) carries no credit. It tells the sender that the engine is free
  and that its credit count is now exactly two.

The block sends an idle message for every engine after a reset, once both domains are out of reset and the
engine is free. After a slice ends (its end entries are queued), the engine first takes and discards the
rest of the slice's packets up to the one with ``last`` set, returning their credits, and only then is the
idle message sent. So every credit of a slice is returned before the engine's next idle message.

The sender starts a slice only on an engine that it has seen idle, by a packet with ``first`` set, and sends
the slice's packets to that engine only. The dispatcher then treats the engine as busy until its next idle
message. Packets that cannot be delivered are dropped, and a credit is returned for each:

- a data packet without ``first`` addressed to an idle engine (after a core reset the sender may still hold
  packets of slices that the reset ended),
- a data packet with ``first`` addressed to a busy engine.

A data packet addressed to an engine number of ``ENGINES`` or more is dropped without a credit.
A credit is returned when the last word of a packet has left the engine's buffer, or when the
dispatcher drops the packet.

Queue entries
-------------

An entry is 128 bits: an 11-bit tag above a 117-bit payload.

.. list-table:: Tag
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:123
     - ``channel``
     - channel of the slice
   * - 122:120
     - ``engine``
     - engine that decoded it
   * - 119
     - ``first``
     - header entry
   * - 118
     - ``last``
     - end entry
   * - 117
     - ``error``
     - 0 in the base revision and eco1. In eco2, 1 on both end entries of a slice abandoned because its
       offset reached the range (:doc:`syntax`, late changes)

Payload bits 116:114 give the kind. Unused payload bits are 0.

.. list-table:: Header entry (kind 0), both queues
   :header-rows: 1

   * - Bits
     - Field
   * - 113
     - ``slice_type``
   * - 112:107
     - ``slice_qp`` as received
   * - 106:99
     - ``width`` as received
   * - 98:83
     - ``first_mb``

.. list-table:: Macroblock entry (kind 1), the macroblock's layer queue
   :header-rows: 1

   * - Bits
     - Field
   * - 113:98
     - macroblock address
   * - 97
     - ``mb_skip_flag``
   * - 96
     - ``mb_layer_flag``
   * - 95:93
     - ``mb_type``
   * - 92:89
     - luma coded block pattern, bit ``i`` for quadrant ``i``
   * - 88:87
     - chroma coded block pattern
   * - 86:80
     - ``mb_qp_delta``, two's complement
   * - 79:66
     - ``mvd_x``, two's complement
   * - 65:52
     - ``mvd_y``, two's complement

.. list-table:: Coefficient entry (kind 2), the macroblock's layer queue
   :header-rows: 1

   * - Bits
     - Field
   * - 113:98
     - macroblock address
   * - 97:93
     - block: 0 to 15 luma, 16 Cb DC, 17 Cr DC, 18 to 21 Cb AC, 22 to 25 Cr AC
   * - 92
     - last entry of the block
   * - 91:90
     - number of levels in the entry, minus 1
   * - 79:0
     - level ``j`` (0 to 3) in bits ``20j+19:20j``: scan position in the upper 4 bits, signed level in the lower 16

The scan position of a level is its index in the block's significance map, so the positions of a chroma AC
block run from 0 to 14.

.. list-table:: End entry (kind 7), both queues
   :header-rows: 1

   * - Bits
     - Field
   * - 113:98
     - macroblocks completed, modulo 65,536
   * - 97
     - aborted (truncated slice or reset)
   * - 96:65
     - bins completed

Each queue is a plain valid/ready interface: an entry is transferred in a cycle where both ``*_q_valid`` and
``*_q_ready`` are high, and ``*_q_valid`` and ``*_q_data`` hold until then. Every slice opens with a header
entry and closes with an end entry on each queue, whether or not it has macroblocks of that layer. Entries of
one slice leave each queue in decoding order. Entries of different slices interleave, and are told apart by
the tag's engine and channel. A header or end entry is taken from its engine for both queues in one cycle, and
its two copies can enter the queues in different cycles.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. Inside the block, the
assertion is also synchronized, so every register of a domain enters and leaves reset in the same cycle. A
reset pulse must last at least 8 cycles of the slower clock (10 ns), so that both domains see an overlap
when one reset is carried into the other domain. Both clocks must run while either reset is asserted, because every register but
those of the reset synchronizers is reset synchronously.

.. list-table::
   :header-rows: 1

   * - Event
     - Stream and credit port
     - Engines
     - Queues
   * - ``fabric_rst_n`` alone
     - Framing, FIFO and credit port cleared. The sender is reset with the fabric.
     - Every active slice is aborted: its queued or running initialization is cancelled, its buffered words
       are discarded, and its end entries (abort set) are queued after any entry already complete. A slice
       whose end entries are already queued keeps them unchanged, and only its remaining packets are
       discarded.
     - Entries already queued stay and drain.
   * - ``rst_n`` alone
     - FIFO and credit port cleared. ``axis_rx`` keeps its framing and drops the rest of a packet that the
       reset cut.
     - Dispatcher, initialization, engines and demux cleared. No end entry is sent for the slices that the
       reset ended.
     - Emptied. ``roi_q_valid`` and ``bg_q_valid`` are low from assertion until the first entry after
       release.

``s_axis_tready`` is low from the assertion of either reset until both domains are out of reset and an idle
message for every engine has appeared on the credit port. The credit port sends nothing while either domain is
in reset. Because the assertion is synchronized, the outputs can keep their values for up to 10 ns after a
reset port falls, and they behave as this section states from then on. A word accepted in that time counts as
accepted before the reset, so it is lost with the FIFO, and a packet that it begins is one that the reset
cut. The init tables and their contents are kept through either reset, and the slice-type map is reset by
``rst_n`` only. A configuration packet that is not yet written when a reset acts may be lost, and a core
reset can stop a table write part way. The sender must therefore write both init tables and the map again
after either reset.

With ``scan_mode`` high and ``scan_en`` low, the reset ports drive the synchronous resets directly instead of
through the synchronizers, and the block otherwise works as in functional mode. The outputs then take their
reset values by the third edge of their clock after a reset port falls, and every register leaves reset at
the first edge of its clock after the port rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - FIFO storage (single port)
     - a write and a read in one cycle
     - The write goes first. A read is made in a cycle with no write. After a read has waited 8 cycles,
       ``s_axis_tready`` is low for one cycle. With ``s_axis_tvalid`` held high, the FIFO not nearly full
       and the dispatcher taking every word, 12 words are accepted and one is refused in every 13 cycles.
   * - Init table (single port)
     - initializations and configuration writes
     - Served in stream order per table. An initialization is ordered when the dispatcher forwards the
       slice's first packet, so it uses the table as the packets before it left it, and a later
       configuration write waits for it.
   * - Configuration buffer (one packet)
     - a second configuration packet
     - It waits at the FIFO head until the first is applied. Slice packets ahead of it are unaffected.
   * - Context bank (single port)
     - a read for the context window and a write-back
     - The read goes first. A read of a word whose write-back is pending is served from the write-back
       register.
   * - Queue bank (single port)
     - a write and a read in one cycle
     - The read goes first. The write waits one cycle in a holding register.
   * - Queue input (round robin)
     - entries of several engines
     - Round robin over engines in each queue. The order between engines is free, the order within one
       engine's slice is kept.
   * - Both queues
     - a header or end entry while one queue is full
     - The entry waits until both queues accept it.
   * - Credit port (one message a cycle)
     - credits and idle messages of several engines
     - The order is free, except that an engine's credits come before its idle message.

Throughput
----------

An engine's busy cycles for a slice are counted in ``clk`` cycles, from the cycle in which the header of the
slice's first packet is accepted on the stream to the cycle in which the slice's last end entry leaves a
queue, initialization included. The workload keeps both queues ready. On the sustained workload the busy
cycles summed over slices, divided by the bins of those slices, must be at most 1.5.

The sustained workload is the test case ``workload``. It has 30 slices of 2,000 to 4,000 bins (82,851 bins
in all) from six channels, one in three an I slice, sent in packets of four payload words.
