Verification
============

The reference model in ``model/`` decodes a packet stream to queue entries as :doc:`syntax` and
:doc:`interface` state. Its generator encodes random macroblock syntax into slices and writes each test case
into ``tests/cases/NAME/``. The self-checking testbench in ``tb/`` plays a case into the block through a
sender model that keeps the credit rules, and compares every entry that leaves either queue with the model's.

Case files
----------

Each case folder holds two files read by ``$readmemh``. After a first comment line that names the generator,
every line is one hexadecimal word, and a line whose top four bits are ``F`` ends the file.

``stream.hex`` lists the stream words of the case, 80 bits a line (20 digits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79:76
     - 1 for a word of a configuration packet, 2 for a word of a slice packet, 15 for the end of the file
   * - 75:65
     - slice number within the case (0 for configuration words)
   * - 64
     - ``s_axis_tlast``
   * - 63:0
     - ``s_axis_tdata``; the engine field of slice packet headers is 0, and the testbench fills it in

Packets are listed whole and in a legal stream order. A sender may interleave the packets of different
slices, but it keeps the order of configuration packets and first packets of slices as listed, and the order
of each slice's own packets.

Slice numbers 1024 and above mark packets that the block must drop, and ``expected.hex`` has no entries for
them. The sender keeps such a packet in its listed place among the configuration packets and first packets. It
sends a packet without ``first`` to an idle engine, and a packet with ``first`` to an engine that still has
packets of its own slice to come.

``expected.hex`` lists the entries of each slice in decoding order, 144 bits a line (36 digits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 143:140
     - 0 for an entry, 15 for the end of the file
   * - 139:130
     - slice number within the case
   * - 129
     - the entry goes to the ROI queue
   * - 128
     - the entry goes to the background queue
   * - 127:0
     - the entry, with the tag's engine field 0

``model/generate.py`` writes every case from a fixed seed, and ``make model`` regenerates them and checks the
model against its own encoder.

Checks outside the testbench
----------------------------

The sign-off command judges the testbench, coverage, mutants, gate-level simulation, equivalence, crossings,
timing, the layout and the decks. The project's own scripts in ``checks/`` measure the targets that it does
not, each with a pass or fail line.

.. list-table::
   :header-rows: 1

   * - Script
     - Target
   * - ``check_floorplan.py``
     - core ratio 1.25 and starting utilization 0.56, pin sides, macro orientation (N or MY), 2 um keep-outs,
       16 scan chains balanced within 10%, signals on M1 to M7
   * - ``clock_insertion.tcl``
     - clock insertion delay at SS at most 380 ps, and positive slack at every clock gate's enable
   * - ``slvt_share.py``
     - SLVT cells at most 25% of the standard cells
   * - ``four_state.sh``
     - no control output unknown after both resets, in four-state simulation of the RTL
   * - ``scan_shift.py``
     - a pattern shifted through every chain of the routed netlist arrives after exactly the chain's length
   * - ``idle_power.py``
     - standard-cell power at SS with the engines idle and the input empty at most 15% of that on the
       workload, from activity of the routed netlist
   * - ``flow_gate.py``
     - no unconstrained endpoint, unmatched constraint, illegal macro, unconnected supply, unrouted net,
       router violation or negative slack in the flow's final reports, unless ``signoff/pending`` lists it

``make faults`` plants a bad input for each layout check in a copy of the build and expects it to fail.

Listed misses
-------------

A test that a design fails stays in its run as a miss. The test ``end_reset``, which follows
``reset_fabric`` (``tb/README.rst``), sweeps a fabric reset across the push of a slice's end entry, one play
for each ``clk`` cycle from 28 cycles before the end entry to 3 after it, on every engine. An abort that
reaches an engine in the cycle of the push leaves the base engine finishing, and it pushes a second, aborted
end entry for a slice that has already closed (:doc:`design_review`, row 21). The base RTL is frozen, so
the run ``reset_fabric`` fails on the base. ``eco3`` fixes the fault on the base, ``eco1`` carries that fix
and ``eco2`` has it, and all three pass. The outcomes below are from the sign-off bench on the RTL of each
design.

.. list-table:: Outcomes on each engine, in offset order
   :header-rows: 1

   * - Design
     - Outcomes
     - Result
   * - base
     - ``AAAAAAAAAAAAAAADNNNNNNNNNNNNNNNN``
     - Fails with 12 errors. On each engine the reset 13 cycles before the end entry, 408 cycles after the
       header entry, gives the normal end entry and then an aborted copy on both queues (engine 0:
       ``285c0010...012c...`` and then ``285c0012...012c...``), which the scoreboard reports as an entry
       from an engine that has no slice.
   * - ``eco1``, ``eco2``, ``eco3``
     - ``AAAAAAAAAAAAAAANNNNNNNNNNNNNNNNN``
     - Pass. The reset that meets the push leaves the normal end entry alone, 421 cycles after the header
       entry.

``A`` stands for aborted end entries, ``N`` for normal ones and ``D`` for a normal end entry followed by an
aborted copy. The simulator and the sign-off bench give the same outcomes.

The test ``start_reset``, which follows ``config_live``, asserts a fabric reset after the block has taken the
header word of a slice's first packet, in a pause of the sender after the header word and after 1, 2 and 3
payload words, and across the slice start of a stream that never pauses. The base keeps the busy bit of an
engine whose payload word 0 had not been forwarded, and that engine, still idle, ignores the abort
(:doc:`design_review`, row 22). So the run ``config_live`` fails on the base, and ``eco3``, ``eco1`` and ``eco2``
pass it. The outcomes below are from the simulator on the RTL of each design at the default ``clk`` period.

.. list-table:: Outcomes of start_reset
   :header-rows: 1

   * - Design
     - Pause plays on each engine
     - Sweep
     - Result
   * - base
     - ``HAAA``
     - ``H`` for the resets from 14.83 to 16.63 ns after the edge that takes the header word
     - Fails with 16 errors, the first ``slice 0 on engine 0, fabric reset with the sender stopped after its
       header word: no idle message for engine 0 within 1000 clk cycles after its release, s_axis_tready stays
       low``.
   * - ``eco1``, ``eco2``, ``eco3``
     - ``SAAA``
     - ``S`` up to the window, ``A`` after it
     - Pass. A slice whose payload word 0 had not reached its engine leaves no entry, and the next slice on
       the engine decodes.

``S`` stands for a slice without entries, ``A`` for an aborted slice and ``H`` for a play after which an
engine sent no idle message (``tb/README.rst``).

Sign-off judges coverage and mutants only when every run passes with no mutant on, so it judges neither on
the base while the misses stand. The base's pending list names the failing items of the bench, of the
gate-level check on both netlists, and of coverage and mutants. ``eco3``, whose RTL differs from the base's
only in the fixes, gives the coverage and mutant figures of that RTL.

Mutant survivors
----------------

The sign-off draws its mutants from the text of each expression, 30 over all modules and 20 more in control
logic, and places a mutant inside an engine in one engine instance. The base, ``eco2`` and ``eco3`` get the
same draw with the default seed. The RTL change of ``eco1`` rewrites expressions of ``neighbor_store``, so its
draw takes two mutants of its own (4, which is caught, and 109) in place of two of the base (13 and 98, both
caught). The mutants numbered between a removed one and its replacement move by one. The mutants below
survived the earlier runs of the bench in at least one draw. Two of them are caught by the engine turns of the
``layer_switch`` run, which play each slice of the case alone on every engine and require the same cycles from
its header entry to its end entry on each. One is caught by the queue-full plays of the ``backpressure`` run
on ``workload``, which keep one queue full while slices end (``tb/README.rst``).

.. list-table::
   :header-rows: 1

   * - Base, ``eco2``, ``eco3``
     - ``eco1``
     - Unit
     - Signal
     - Mutation
     - Outcome
   * - 2
     - 2
     - ``context_window`` (engine 2)
     - ``list_active``
     - next value stuck at 0, so the prefetch list never runs
     - Caught by the engine turns. Every word is loaded on demand, and in the base slice 1 of
       ``layer_switch`` takes 1,518 cycles from header to end entry on engine 2 against 1,117 on engine 1.
   * - 104
     - 103
     - ``syntax_parser`` (engine 0)
     - ``list_bank_after``
     - the match of the ``E_CBPC`` arm stuck at 1, so that arm sets the list bank at every element
     - Caught by the engine turns. After some layer flags the list reads the other layer's bank, those words
       are loaded on demand, and slice 0 takes 1,737 cycles on engine 0 against 1,631 on engine 1.
   * - not drawn
     - 109
     - ``entry_packer`` (engine 2)
     - ``entry_roi``
     - ``!entry_valid || pop`` stuck at 1 as the condition of the load from ``spare``, so the ROI flag of a
       waiting entry takes that of the entry behind it
     - Caught by the queue-full plays. With ``bg_q`` full, the last entry of a slice still waits in the
       output register when the engine pushes the end entry, and takes the end entry's ROI flag. That
       background entry then also enters ``roi_q``, and the background play of ``eco1`` gives five errors on
       engine 2, the first ``roi_q entry 1 of slice 4 on engine 2 differs``. Every earlier run passes with
       the mutant, because no entry leaves engine 2 with a changed flag in them.
   * - 7
     - 8
     - ``context_init``
     - ``packet_words``
     - ``write_request != '0`` stuck at 0
     - No output changes. A packet completes only in a cycle that accepts a word, and no table write steps
       in such a cycle, because ``cfg_ready`` is low while a write is pending. The counting branch that
       takes over then loads the same count as the completion (one more, and 4 stays 4), and a packet of a
       header alone requests no write.
   * - 23
     - 23
     - ``clock_gate`` of the FIFO write side
     - ``SE`` of the gate cell model
     - stuck at 0 in ``ENA | SE``
     - No output changes while ``scan_en`` is low, as functional mode requires. No run can raise it,
       because the runs are repeated on the netlists, where ``scan_en`` selects the scan path. Sign-off
       sets such a mutant aside once its analysis finishes, which it does not on a design of this size.
   * - 27
     - 27
     - ``reset_ctrl``
     - ``core_gate_force``
     - stuck at 1
     - Not caught. Every core root gate stays open. The dispatcher waits for the gate enables of an engine
       and of ``context_init`` before it forwards a first packet, so a start that would have waited for
       them goes a cycle sooner. In the base's engine turns the header entry leaves 35 cycles after its
       packet is accepted on the stream at 31 of the 32 starts and 36 at one, and 35 at all of them under
       the mutant. Every entry and message is the same. The specification bounds the cycles only by the
       workload's 1.5 cycles per bin, so no port check can tell this mutant from the design. The enable
       serves the idle-power target, which ``idle_power.py`` measures on the routed netlist.
   * - 91
     - 91
     - ``syntax_parser`` (engine 3)
     - ``equal_after``
     - bit 0 of the ``E_SIG`` arm stuck at 0
     - No output changes. The count of levels equal to 1 is read only by level bins, and every path from
       the significance map into the levels clears it.
   * - 106
     - 105
     - ``syntax_parser`` (engine 1)
     - ``current_bank``
     - reset value inverted
     - No output changes. The register is read only while a slice decodes (demand loads and the
       candidates of a fired bin), and the slice start loads it from the context select of the first
       element, whatever it held.

``signoff run --only bench,coverage,mutants`` on commit ``54ffcba`` catches 27 of 30 mutants over all modules
and 18 of 20 in control logic on each of the three designs, against the bars of 26 and 14. The engine turns
lengthen the ``layer_switch`` run from 5 to 52 us of simulated time (70 us with the ``neighbor_layer`` test of
``eco1``), and the queue-full plays lengthen the ``backpressure`` run on ``workload`` from 30 to 98 us. The
same runs report 7.8 s of RTL simulation for the twelve runs of the base, 10.6 s for ``eco1`` and 10.4 s for
``eco2``, against the bench's budget of 40 s.

The test ``end_reset`` lengthens the ``reset_fabric`` run from 35 to 101 us of simulated time and from 1.2 to
2.7 s. The sign-off bench then takes 11.3 s for the twelve runs of the base, 12.7 s for ``eco1`` and 11.8 s
for ``eco2``.

``signoff run --only design,bench,mutants`` on ``eco3`` at commit ``abff595`` catches 27 of 30 and 18 of 20,
and its survivors are 7, 23, 27, 91 and 106 of the table above. It reports 9.9 s of RTL simulation for the
twelve runs, and the mutants take 577 s on 4 threads. None of its 50 mutants lies on the condition that
``eco3`` changes. The engine's three (5, 95 and 103) are all caught.

Mutants of eco3's change
~~~~~~~~~~~~~~~~~~~~~~~~

``eco3`` changes one condition of the engine and two of the dispatcher. The engine's condition selects the
states in which a fabric reset's abort sends the engine to ``S_FINISH`` and sets ``aborted``::

    state == S_INIT || state == S_START || state == S_DECODE || (state == S_FINISH && !push_end)

The mutants of all three conditions are drawn by hand in ``tests/mutants/eco3`` (``README.rst`` there), of
the kinds that sign-off uses. Those of the engine, 01 to 20, cover every part of the ``S_FINISH`` term and the
``||`` that joins it. ``push_end`` is ``state == S_FINISH && entry_count != 2'd2``, and its mutants change
only the copy that the term reads. ``play.sh`` plays each mutant through the twelve runs in the simulator. The
revision passes every run, 12 mutants of the engine are caught and 8 change no output. Each of the 12 is
caught by ``reset_fabric`` alone, and all but one by its test ``end_reset``, which the table gives as the
outcomes on engine 0 (``tb/README.rst``). The bench stops at 20 errors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 02
     - ``!push_end`` stuck at 1, which is the base
     - Caught by ``end_reset``, ``AAAAAAAAAAAAAAADNNNNNNNNNNNNNNNN`` as in the base, 12 errors, the first
       ``roi_q entry from engine 0, which has no slice: 285c0012...``
   * - 03
     - ``push_end`` inverted in the term
     - As 02
   * - 04
     - the term's ``&&`` turned to ``||``, so the term holds in every state but the push
     - Caught by ``end_reset``, ``AAAAAAAAAAAAAAADDDDNNNNNNNNNNNNN``. An abort in ``S_DRAIN`` also sends the
       engine back to push an aborted copy. 20 errors, the first as for 02.
   * - 06
     - the term stuck at 1
     - As 04
   * - 08
     - ``state == S_FINISH`` stuck at 1 in the term, which leaves ``!push_end``
     - Caught by ``end_reset``, ``AAAAAAAAAAAAAAANDDDNNNNNNNNNNNNN``, 20 errors
   * - 09
     - bit 0 of ``S_FINISH`` inverted in the term, which gives ``S_DRAIN``
     - Caught by ``end_reset``, ``AAAAAAAAAAAAAAANDDNNNNNNNNNNNNNN``, 20 errors
   * - 10
     - bit 1 of ``S_FINISH`` inverted in the term, which gives ``S_DONE``
     - Caught by ``end_reset``, ``AAAAAAAAAAAAAAANNNDNNNNNNNNNNNNN``, 12 errors
   * - 12
     - ``state == S_FINISH`` stuck at 0 in the term's ``push_end``, so the term is the base's
     - As 02
   * - 14
     - ``entry_count != 2'd2`` stuck at 0 in the term's ``push_end``, the same
     - As 02
   * - 16
     - ``!=`` inverted in the term's ``push_end``, so the term is ``state == S_FINISH && push_end``
     - As 02
   * - 19
     - bit 1 of ``2'd2`` inverted in the term's ``push_end``, so the term holds with the packer empty
     - As 02, because the engine pushes the end entry of slice 0 of ``end_reset`` with its packer empty
   * - 20
     - the ``||`` before the term turned to ``&&``, so an abort in ``S_DECODE`` is ignored
     - Caught by the first part of ``reset_fabric``. The slices that its first fabric reset catches never
       end, ``no progress for 30000 cycles``.
   * - 01
     - ``!push_end`` stuck at 0
     - Equal to the revision, the term is false
   * - 05
     - the term stuck at 0
     - Equal, as 01
   * - 07
     - ``state == S_FINISH`` stuck at 0 in the term
     - Equal, as 01
   * - 11
     - bit 2 of ``S_FINISH`` inverted in the term, which gives ``S_IDLE``
     - Equal, as 01, since the enclosing ``state != S_IDLE`` excludes that state
   * - 13
     - ``state == S_FINISH`` stuck at 1 in the term's ``push_end``
     - Equal, the term becomes ``state == S_FINISH && entry_count == 2'd2``, the same function
   * - 15
     - ``entry_count != 2'd2`` stuck at 1 in the term's ``push_end``
     - Equal, as 01
   * - 17
     - the ``&&`` of the term's ``push_end`` turned to ``||``
     - Equal, as 01
   * - 18
     - bit 0 of ``2'd2`` inverted in the term's ``push_end``
     - Equal, as 01, since the term then needs a count of 3, which the two-entry packer never holds

A false term changes nothing, because an engine that waits in ``S_FINISH`` with two entries has already set
``aborted``. The engine enters ``S_FINISH`` with ``aborted`` clear only after its ``end_of_slice_flag`` bin
commits. That bin fired with entry room, which needs an empty packer, or one entry and no push due from the
bin before, and it pushes no entry of its own. The packer holds at most one entry when the engine enters
``S_FINISH``, and the end entry is the only push there. With two entries waiting, the case statement keeps
``S_FINISH`` and ``aborted`` is set, so the override writes the values that both registers take anyway.
``discard`` and the buffer flush do not depend on the term. ``end_room.sby`` in the same folder proves the
invariant by k-induction on the engine, from reset, with every input and the SRAM read data free. It passes
in about 10 s on the engines of ``eco3`` and of the base, and fails its induction step when ``entry_room``
is widened to ``entry_count != 2'd2``.

No hand-drawn mutant survives that a test could catch. A test of the false term would need an engine waiting
in ``S_FINISH`` for entry room on a slice that is not aborted, and no input sequence reaches that state. The
term that ``eco3`` adds is false wherever it could act, and the base's ``S_FINISH`` term acted only in the
cycle of the push, so the fix has the function of the condition without that term.

The dispatcher sets no busy bit while ``fabric_rst`` is high, and releases the bit of the engine whose header
word it has taken and whose payload word 0 it has not forwarded. The set and release conditions of bit ``e``
are::

    start_go && select[e] && !fabric_rst
    engine_done[e] || (fabric_rst && header_pending && target_select[e])

Mutants 21 to 38 cover the ``!fabric_rst`` term of the set and its ``&&``, the release term, each of its
three signals, its two ``&&`` and the ``||`` before it. ``play.sh`` catches all 18, and none is equal to the
revision. Nine fail every run, and the other nine are caught by ``start_reset`` after ``config_live`` alone.
There the revision prints ``SAAA`` for the pause plays of every engine, 43 ``S`` and then 18 ``A`` for the
sweep, and for both plays with ``roi_q`` full ``idle messages from engines 1, 2, 3 with roi_q_ready low, S on
engine 3``, slice 0 waiting on engine 0 (``tb/README.rst``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 21
     - ``!fabric_rst`` stuck at 0 in the set, so no busy bit is set
     - Caught by every run, the first error in ``workload`` ``sender: idle message for engine 3 before the
       last packet of slice 0 was sent``
   * - 22
     - ``!fabric_rst`` stuck at 1 in the set, which is the base's set
     - Caught by ``start_reset``, sweep ``SSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSHHHSSSASAAAAAAAAAAAAAAAAAA``, 3
       errors, the first ``slice 0 on engine 3, fabric reset 15.03 ns after its header word: no idle message
       for engine 3 within 1000 clk cycles after its release``. A start in the first cycle of ``fabric_rst``,
       while the header word is still at the head, sets the bit, and the flush leaves ``header_pending``
       clear, so no release follows.
   * - 23
     - ``!fabric_rst`` inverted in the set, so a bit is set only in the first cycle of a fabric reset
     - As 21
   * - 24
     - the ``&&`` before ``!fabric_rst`` turned to ``||``, so every bit is set while ``fabric_rst`` is low
     - Caught by every run, ``no progress for 30000 cycles``
   * - 25
     - the release term stuck at 0, which is the base's release
     - Caught by ``start_reset``, ``HAAA`` on every engine, sweep
       ``SSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSSHHHSHHHAAAAAAAAAAAAAAAAA``, ``H on engine 3`` in the second play
       with ``roi_q`` full, 12 errors, the first ``slice 0 on engine 0, fabric reset with the sender stopped
       after its header word: no idle message for engine 0 within 1000 clk cycles after its release``
   * - 26
     - the release term stuck at 1, so a bit is released in every cycle without a set
     - As 21
   * - 27
     - ``fabric_rst`` stuck at 0 in the release term
     - As 25
   * - 28
     - ``fabric_rst`` stuck at 1 in the release term, so the bit is released in the cycle after its start
     - As 26
   * - 29
     - ``fabric_rst`` inverted in the release term
     - As 26
   * - 30
     - ``header_pending`` stuck at 0
     - As 25
   * - 31
     - ``header_pending`` stuck at 1, so a fabric reset releases the engine of the last header word taken,
       whatever its state
     - Caught by the first play of ``start_reset`` with ``roi_q`` full, ``idle messages from engines 0, 1, 2,
       3 with roi_q_ready low``, 1 error, ``slice 0 waiting on engine 0 behind a full roi_q, fabric reset with
       the block stopped: idle message for engine 0, whose aborted slice cannot queue its end entries``. The
       last header word taken was that of slice 0's second packet to engine 0.
   * - 32
     - ``header_pending`` inverted, so the release of 31, in the second cycle of ``fabric_rst`` for the engine
       whose payload word 0 is pending
     - As 31
   * - 33
     - ``target_select[e]`` stuck at 0
     - As 25
   * - 34
     - ``target_select[e]`` stuck at 1, so a fabric reset with ``header_pending`` set releases every engine
     - Caught by the second play of ``start_reset`` with ``roi_q`` full, ``idle messages from engines 0, 1,
       2, 3 with roi_q_ready low``, 1 error, ``slice 0 waiting on engine 0 behind a full roi_q, fabric reset at
       slice 1 on engine 3: idle message for engine 0, whose aborted slice cannot queue its end entries``
   * - 35
     - ``target_select[e]`` inverted, so a fabric reset with ``header_pending`` set releases every engine but
       the one whose payload word 0 is pending
     - As 25, but ``idle messages from engines 0, 1, 2 with roi_q_ready low, H on engine 3`` in the second
       play with ``roi_q`` full, 13 errors
   * - 36
     - the first ``&&`` of the release term turned to ``||``, so the bit is released in the cycle after its
       start and at every fabric reset
     - As 26
   * - 37
     - the second ``&&`` of the release term turned to ``||``, so the bit of the engine of the last header
       word taken is released
     - As 26
   * - 38
     - the ``||`` before the release term turned to ``&&``, so ``engine_done`` releases no bit
     - As 24

The release of 31, 32 and 34 acts on an engine whose slice has begun, which reports ``done`` after its abort
anyway. It shows at the ports only when that report comes after ``fabric_rst`` has fallen, because the engine
cannot queue its end entries, and then the engine's idle message goes out before its end entries are queued.
Only the plays of ``start_reset`` with ``roi_q`` full reach that state.
