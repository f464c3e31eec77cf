Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below was shown with a
concrete failing case, and each fix is now part of the specification. Rows 1 to 14 come from that review and
rows 15 to 20 from a second reading of the plan. Rows 21 and 22 were found after the RTL freeze and are
fixed by the late change ``eco3``. The speed grade has a table of its own below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An entry was 128 data bits plus an 11-bit tag, but a queue bank word holds 128 bits. Keeping the
       11,264 tag bits in flops would cost about 23,000 cells, and the eco2 error bit about 1,000 new flops.
     - high
     - An entry is 128 bits, an 11-bit tag above a 117-bit payload, and there are no separate tag ports.
     - workload (tag of every entry), eco2 sign-off (116 cells added for the error bit)
   * - 2
     - A core reset alone left the sender mid-packet with ``s_axis_tvalid`` high, so after release a payload
       word was taken as a header and could write an init table. The idle credits were also added to the
       sender's count.
     - high
     - ``axis_rx`` keeps its framing through a core reset and drops the rest of a cut packet.
       ``s_axis_tready`` stays low until the idle messages are sent. An idle message sets the sender's count
       to two. A non-first packet to an idle engine is dropped.
     - reset_core
   * - 3
     - Freeing an engine returned two credits with the idle flag on top of the per-packet credits, so 16
       words could be sent to an 8-word buffer, or the FIFO head blocked.
     - high
     - The idle message carries no credit, and the sender sets its count to two.
     - sender model assertions
   * - 4
     - Registered root clock gates start closed. The flops behind them saw no edge during reset, so the queue
       valids stayed unknown, and the first stream word after idle was clocked a cycle late and lost.
     - high
     - Root gates are forced open during reset and for two cycles after. The ``axis_rx`` port registers and
       the credit port stay on the ungated clock, and units are woken one cycle ahead.
     - four-state reset simulation (``checks/four_state.sh``), idle, reset_fabric, reset_core
   * - 5
     - With a registered ``*_q_ready``, the ready pattern 0, 1, 1, 0 delivered one entry twice and lost the
       next.
     - high
     - The ready inputs drive the output buffer enables directly and are the only unregistered inputs.
     - backpressure
   * - 6
     - The bank of the layer flag's context depended on the flag. Decoding the flag from the previous
       macroblock's bank split one probability model in two, and the bins diverged after the first layer
       switch. The write-back bypass also matched across banks.
     - high
     - The contexts of the layer flag and of the elements before it are shared registers loaded by the
       initialization. The bypass compares bank and word.
     - layer_switch
   * - 7
     - A 10-word context group loaded as a whole arrived 12 cycles after the request, against 4, and the
       current and next groups (20 words) did not fit the 16-word window.
     - high
     - Per-word valid bits, loading in the parser's order, write-backs only in cycles without a read, and a
       window sized for one residual category plus the next element's first words.
     - context-window assertion, workload (``cycles_per_bin``)
   * - 8
     - A 40 um east strip could not hold two bank columns with their pin channels (45.4 um) plus about 1,700
       flops of queue logic.
     - high
     - West strip 24 um, tiles 54 um, and an east strip of 54 um whose bank columns face a 20 um channel, with
       the output registers in the gap between the pairs.
     - floorplan check, placement run
   * - 9
     - A slice whose first and last macroblocks were background left no boundary on the ROI queue, and an
       eco2 error bit would reach only one queue.
     - medium
     - Every slice opens with a header entry and closes with an end entry on both queues, aborted slices
       too.
     - workload, truncated, reset_fabric, eco2 stream_error (end entries with the error bit on both queues)
   * - 10
     - Configuration writes met initialization reads on the single-port tables. Either an initialization
       mixed old and new words, or the FIFO head waited up to 1,536 cycles while the other engines starved.
     - medium
     - Initializations and table writes are served in order per table. A configuration packet waits in a
       one-packet buffer beside the slice path. The slice-type map lets both tables serve I slices.
     - config_live
   * - 11
     - After a fabric reset alone a running initialization went on, and the next slice's initialization on
       the other table wrote the same engine's banks at the same time.
     - medium
     - An abort cancels the engine's queued or running initialization and clears its write-back register.
       An engine never has two initializations.
     - reset_fabric
   * - 12
     - A stock clock tree from the south-center pin to the north corners (312 um) gave 394 to 480 ps of
       insertion delay, against 380 ps.
     - medium
     - An M7 trunk with a wide, double-spaced rule and large buffers, against a written budget of 300 ps.
     - clock insertion script (``checks/clock_insertion.tcl``)
   * - 13
     - SRAM power was counted twice. The kit's Liberty already charges about 3 mW per SRAM at 1.11 GHz, and
       sign-off adds macro powers on top, which gave 117 mW of SRAM load against the assumed 43.5 mW.
     - medium
     - Sign-off gets run-time SRAM views with their internal power removed and timing unchanged, and the
       assumed powers as macro powers.
     - SRAM view script (``scripts/sram_power_views.tcl``), IR sign-off run (:doc:`../runs/ir`)
   * - 14
     - The 256-cycle initialization bounds the slice size. At 1.1 cycles per bin a slice needs about 700
       bins to average 1.5.
     - note
     - The workload states its slices (several channels, mixed I and P, 2,000 bins or more), and the
       initialization counts in the busy cycles.
     - workload (``cycles_per_bin``)
   * - 15
     - Packets dropped at an idle engine returned no credit. An engine ended a slice while the sender still
       had two of its packets, the idle message set the count to two, both packets were sent and dropped,
       and no credit ever returned, so the engine hung.
     - high
     - After a slice ends, the engine drains and credits the rest of the slice's packets up to the last one
       before the idle message is sent. Every dropped packet returns a credit.
     - drop, reset_core, truncated (slices that end two packets early)
   * - 16
     - Resets were asserted asynchronously into logic with synchronous resets, so registers entered or left
       reset in different cycles, and an init table word could be overwritten during a reset.
     - high
     - Each reset synchronizer's output passes two more registers, so assertion is synchronous too. A reset
       pulse of at least 8 cycles of the slower clock makes the two domains' resets overlap.
     - reset_fabric, reset_core, four-state reset simulation (``checks/four_state.sh``)
   * - 17
     - A core reset while the stream was idle left the gated FIFO write side unclocked. The write pointer was
       kept and the read pointer cleared, so old words were read as packets.
     - high
     - The FIFO write-side gate is also forced open while the core reset, carried into the fabric domain, is
       active and for two cycles after.
     - reset_core (core reset with the stream idle and the FIFO pointers away from 0)
   * - 18
     - A table write could overtake the initialization of an earlier slice, because the engine requested it
       late.
     - medium
     - The dispatcher enters the initialization in the per-table order when it forwards the slice's first
       packet, so stream order decides.
     - config_live (a one-packet slice followed at once by a rewrite of its table)
   * - 19
     - An aborted slice could put an end entry on a queue that never got its header, because the header was
       still waiting at the other, full queue.
     - medium
     - A header or end entry is taken from its engine for both queues in one cycle, so an abort can no longer
       split it. The two copies may still enter the queues in different cycles.
     - reset_fabric (header waiting at a full queue), backpressure
   * - 20
     - Engines woken by the idle message stayed clocked for their whole idle time, against the idle power
       limit.
     - medium
     - An engine is woken when the dispatcher decodes the header of a slice's first packet, which is held
       until the engine's gate enable is set. The gate closes again when the engine is idle.
     - idle, idle-power script (``checks/idle_power.py``)
   * - 21
     - A fabric reset whose abort reaches an engine in the cycle that the engine pushes its end entry leaves the
       engine finishing, so it pushes a second, aborted end entry for the same slice. Found by the eco2 reset
       sweep after the RTL freeze.
     - medium
     - The abort no longer overrides the cycle of the push, so the pushed entry stands. The late change eco3
       makes this fix alone on the frozen base, eco1 carries it and eco2 has it. The base keeps the fault,
       because its RTL is frozen. A consumer sees it only after a fabric reset.
     - end_reset after reset_fabric on every engine, which eco1, eco2 and eco3 pass and the base fails as a
       listed miss; eco3 and eco1 sign-off; eco2 error_reset
   * - 22
     - A fabric reset that comes after the dispatcher has taken the header word of a slice's first packet and
       before it has forwarded payload word 0 leaves the engine busy in the dispatcher and idle in the engine,
       which ignores the abort, so no ``done`` ever comes. The engine gets no idle message and
       ``s_axis_tready`` stays low until a core reset. A sender that pauses before payload word 0 meets it
       every time, and a stream that never pauses meets it in a window of one or two ``clk`` cycles at each
       slice start.
     - high
     - The dispatcher sets no busy bit in a cycle of either reset, and clears the busy bit of the engine
       whose header word it has taken and whose payload word 0 it has not forwarded when the fabric reset
       arrives, so the slice counts as never started. eco3 makes the fix on the frozen base, and eco1 and
       eco2 carry it. The base keeps the fault, because its RTL is frozen.
     - start_reset after config_live on every engine, which eco1, eco2, eco3 and the grade pass and the base
       fails as a listed miss

Speed grade 1.25 GHz
--------------------

The plan's section Speed grade 1.25 GHz and the grade's limits were read once more before the grade was
built, in the same way. Rows S1 to S5 come from that reading and are fixed in the plan or the limits. Rows S6
to S10 were found while the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Routing gated on a placed WNS within 40 ps would never open. The base placed at -82 ps at 900.9 ps and
       closed only after the clock tree's repair, and at 800 ps its placement reads about -180 ps.
     - high
     - 40 ps stays the placement aim, reported each run and listed if three attempts miss it. Routing is gated
       on the flow's timing after the clock tree's repair, calibrated against sign-off, within about 10 ps of
       met.
     - runs 27 and 28, with flow-against-sign-off tables per stage (run 27 placed at -4.77 ps and met after
       the clock tree)
   * - S2
     - The throughput goal read the constrained period, so a grade that missed timing would still show
       4.18 Gbin/s.
     - medium
     - The goal divides by the period less any negative setup slack.
     - sign-off goal ``throughput_gbin_s``
   * - S3
     - The flow's gap to sign-off was taken for a parasitic mismatch. With the router's margin factors the
       flow read the base's ends within 300 ps of failing 85 ps below sign-off at the median, and without them
       6.5 ps. Repairs at 800 ps with the factors would spend SLVT cells, leakage and area on paths that pass.
     - medium
     - Repairs run with the margin factors off (``REPAIR_AIM = 0``) and a setup guard band of 10 ps
       (``SETUP_MARGIN``).
     - run 26 (the base at 800 ps, 6.5 ps at the median of the worst 2,000 ends), the tables of runs 27
       and 28 (run 27 routed, 8.5 ps at the median of the worst 200)
   * - S4
     - The outline is fixed, so synthesis at 800 ps has about 8% more cell area before the starting
       utilization leaves 0.56 plus or minus 0.02.
     - medium
     - An area budget of 11,655 um2 of cells with scan twins, and cell area and utilization recorded at each
       synthesis.
     - floorplan check on the grade (run 27, 0.556)
   * - S5
     - CI at 1,296 s plus the grade's function checks left no time for the grade's flow, so its floorplan,
       routing and flow gate would go unchecked on landings.
     - medium
     - Coverage and mutants of eco3's RTL run on the grade alone, and eco3 keeps lock, design and bench. The
       grade's chain runs beside the base's with its function checks, flow to the final report, routed proof,
       early sign-off, floorplan check, flow gate, clock insertion, SLVT share, four-state and scan shift
       checks.
     - CI in 1,338 s, 25 of 25 steps, in a fresh clone of ``2f7f3f0`` beside a sign-off (README, Building)
   * - S6
     - ``CORE_PERIOD``, unset for the base, was exported empty, and the constraints created ``clk`` with an
       empty period. The base then synthesized without a clock (70,870 cells against 71,486). Found by
       comparing the base's netlist byte for byte.
     - high
     - The constraints take a variable only when it is set and not empty, and otherwise the base's value.
     - the base's synthesized netlist and its routed ``final.def`` and ``final.v``, rebuilt byte-identical
       to release 1.2
   * - S7
     - The flow's hold repairs and final report load the slow and fast corners in one session, and sign-off
       times each alone. On run 27 the flow read +0.30 ps on ``scan_in[11]`` into the first flop of chain 11,
       and sign-off -1.3 ps at SS and -0.6 ps at FF.
     - medium
     - A hold margin of 6 ps after the clock tree and 3 ps after routing (``HOLD_MARGIN = 6``).
     - run 28 (sign-off hold +8.5 ps at FF, +23.4 ps at SS)
   * - S8
     - With the router's margin factors the hold repairs put five hold buffers (143 ps) on ``bg_q_ready``.
       At 800 ps that input is the base's only failing path, -13.2 ps at sign-off (run 26).
     - medium
     - The grade's repairs run without the factors (``REPAIR_AIM = 0``). The base is frozen and keeps its
       buffers.
     - run 26 (measured), run 27 (sign-off setup +41.0 ps)
   * - S9
     - An effort named for synthesis gives another netlist than naming none, even when the name is the
       default's, so the base could not take the grade's effort setting and keep its frozen netlist.
     - medium
     - The base names no effort (``SYNTH_EFFORT`` empty), and the grade names high effort.
     - the base's rebuild, byte-identical to release 1.2
   * - S10
     - The floorplan places the stream, credit and scan pins with the pin placer, which follows the netlist.
       On the grade's netlist seven west-edge pins changed places, and sign-off's frozen check failed on pins
       and pin order (run 28), so the grade would not drop into the base's place.
     - high
     - The grade's floorplan moves every signal pin to where the base's routed DEF has it (``PIN_SOURCE``).
     - all 370 signal pins of the grade's floorplan equal to the base's (run 28), sign-off's frozen check in
       the release run
