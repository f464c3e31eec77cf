Late changes
============

Each late change is a revision of the frozen design: ``eco1`` makes a neighbor of the other layer unavailable
for context selection, ``eco2`` abandons a slice whose offset reaches the range, and ``eco3`` keeps an end
entry that a fabric reset meets in the cycle of its push and frees an engine whose slice a fabric reset
catches before its first payload word is forwarded. The rules of ``eco1`` and ``eco2`` are in
``doc/syntax.rst`` (Late changes), and those of ``eco3`` are the interface specification's rules for a fabric
reset. ``eco1`` and ``eco2`` carry the changes of ``eco3`` too. The folder ``eco/REVISION/`` holds the RTL
change (``rtl.patch``), the testbench change with the run list of the revision (``bench.patch``, which
``eco3`` does not need) and the revision's test cases (``cases/``). The build copies the sources, applies both patches with ``patch -p1`` and builds the copy, so the
base RTL, testbench and cases stay as they are.

The reference model decodes every revision (``--revision`` of ``model/decoder.py``).
``python3 model/generate.py --revision REVISION`` writes the cases of a revision to ``eco/REVISION/cases``, and
``--check`` and ``--compare`` work as for the base cases. For a revision the generator also decodes the base
cases that it does not encode again with the revision's rules, and fails where one decodes differently.

Testbench
---------

The sign-off command takes at most twelve runs, and the base already has twelve, so each new test follows a
base run through the base testbench's ``+next=TEST`` (``tb/README.rst``) instead of taking a run of its own.
Both patches add the plusarg below, by which a run takes the cases of the revision, and their own tests. The
base runs ``config_live`` and ``reset_fabric`` keep their second tests ``start_reset`` and ``end_reset`` in
both revisions. Both play the case ``end_reset``, which decodes the same under every revision, so it has no
encoding of its own in ``eco/REVISION/cases``.

.. list-table:: Plusarg added
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+revision=REVISION``
     - none
     - a case of the same name in ``eco/REVISION/cases`` replaces the one in ``tests/cases``

The ``eco2`` patch also adds the tests ``stream_error`` and ``error_reset``. For the second, the sender can
start slices on one engine only. The bench still looks at nothing but the ports, so it runs on the netlists
unchanged.

eco1
----

The RTL change drops a neighbor of the other layer in the neighbor store's own registers, in the cycle in which
the layer bin fires. The parser gives the store the bin and its load condition (``layer_bin``,
``layer_load``), and the availability bits and the registered increments take a third load beside the slice
start and the advance. A bit that comes from one neighbor is cleared where that neighbor's layer flag differs
from the bin. The increments of ``mvd_x`` and ``mvd_y`` keep the registered sum where both neighbors are kept,
and take the increment of the one kept neighbor's magnitude alone, or 0. The context select reads the same
registers as in the base, so no gate lies between them and the select. The contexts of ``coded_block_flag``
follow the availability bits in their own registers, ``next_flag`` and ``first_block_flag``, a cycle later.

The first context of ``mb_type`` is selected while the layer bin is decoded, so it cannot wait for the drop.
``increments[13:12]`` counts only the background neighbors whose ``mb_type`` condition is set, and a new
register, ``roi_type_increment``, counts the ROI neighbors. Both load at each advance and clear at the slice
start. The parser forms the first context of each value of the bin from its own register, and the bin
selects between the two candidates as it does for every element.

Synthesis of the base removed bits 0 to 20 of ``left_record`` and ``top_record``, which the base reads only
through the registered increments. The drop therefore reads the left neighbor's layer flag and magnitudes
from ``snapshot``, which the same advance loads with the same bits, and derives the top neighbor's layer flag
from the registered layer sum once the left neighbor's part is known. The top neighbor's magnitudes have no
other source once the next column's word is read, so each advance loads ``top_mvd_increments`` (4 bits) with
the increments of the top magnitudes alone. The magnitudes in the records are clamped to 33, so a magnitude
above 32 is one with bits 5 and 0 set.

Syntax order
   Between the advance and the layer decision the engine decodes at most ``mb_skip_flag`` and
   ``mb_layer_flag`` (orders 1 and 2 of the macroblock syntax). The context of ``mb_skip_flag`` comes from
   ``next_skip_increment``, and that of ``mb_layer_flag`` from ``next_layer_increment`` in an I slice and
   from ``increments[15:14]`` in a P slice. The drop rewrites none of them, and it leaves ``increments[15:14]``
   and ``snapshot`` as the advance loaded them, because it derives the top neighbor's layer from both.
   ``mb_qp_delta`` (order 7) reads the parser's ``previous_nonzero``. The first element after the layer flag is
   ``mb_type``, whose first context comes from the two candidates. The next element that reads a dropped
   value is ``mvd_x`` in a P slice, or the luma coded block pattern in an I slice, when ``mb_type`` has one
   bin. Its first context is formed in the cycle of that bin, which is the cycle after the layer bin at the
   earliest, and the drop has been written by then.

Resets
   The drop is a third load of its registers, which an advance or a start would override. A fabric reset
   aborts the engine, and the abort blocks the bin, so a decision that the reset meets drops nothing. The next
   slice's start clears the availability bits, the increments and ``roi_type_increment``. ``snapshot`` and
   ``top_mvd_increments`` are not cleared, and the drop reads them only where that neighbor is available.

.. list-table:: Claims of eco1 and what carries them
   :header-rows: 1

   * - Claim
     - Assertion or case
   * - ``mb_skip_flag`` and ``mb_layer_flag`` read no value that the drop rewrites
     - ``neighbor_layer``, ``layer_decision``: their skip and layer flags meet neighbors of the other layer
   * - ``mb_qp_delta`` keeps the base rule
     - ``neighbor_layer``: ``mb_qp_delta`` after macroblocks of the other layer with a nonzero value
   * - the layer bin never fires with an advance or a slice start, which would override the drop
     - assertion ``layer_load_alone`` (``neighbor_store``)
   * - the elements after ``mb_type`` read registers that the drop has written
     - assertion ``type_after_layer`` (``syntax_parser``): ``mb_type`` is entered only in the cycle after a
       fired layer bin. ``layer_decision``: ``mvd_x`` and the luma pattern one bin after the layer flag
   * - ``mb_type``'s first context comes from the count of its own layer
     - ``layer_decision``, ``neighbor_layer``: the first bin of ``mb_type`` beside neighbors of the other layer
   * - a neighbor that is not available stays so, whatever the snapshot and the top increments hold
     - ``layer_decision``: row starts whose previous macroblock has the current layer and magnitudes of 3 or
       more, first rows with a left neighbor of the other layer, slices that start after a slice ending on ROI
   * - both neighbors of the other layer are both dropped
     - ``layer_decision``: the checkerboard slices
   * - a fabric reset in the cycle of the layer decision drops nothing and leaves nothing for the next slice
     - ``layer_reset``

.. list-table:: Registers that eco1 reads or writes
   :header-rows: 1

   * - Register
     - Bits
     - Content
     - In the base netlist
   * - ``left_available``, ``top_available``
     -
     - availability of each neighbor, cleared for a neighbor of the other layer by the drop
     - yes
   * - ``layer`` (parser)
     -
     - layer flag of the current macroblock, once decoded
     - yes
   * - ``snapshot``
     - 1, 9 to 20
     - left neighbor's layer flag and clamped magnitudes of ``mvd_x`` and ``mvd_y``
     - yes
   * - ``increments``
     - 15:14
     - sum of both neighbors' layer flags, not dropped
     - yes
   * - ``increments``
     - 13:12
     - count of background neighbors with the ``mb_type`` condition
     - yes, loaded with the background count instead of the sum
   * - ``increments``
     - 11:10, 9:8
     - increments of the ``mvd_x`` and ``mvd_y`` sums, replaced by the drop
     - yes
   * - ``increments``
     - 7:0
     - coded block pattern conditions, each of one neighbor, cleared by the drop
     - yes
   * - ``roi_type_increment`` (new)
     - 1:0
     - count of ROI neighbors with the ``mb_type`` condition
     - added by the change
   * - ``top_mvd_increments`` (new)
     - 3:2, 1:0
     - increments of the top neighbor's ``mvd_x`` and ``mvd_y`` magnitudes alone
     - added by the change
   * - ``top_record``, ``left_record``
     - 21 to 30
     - coded block flags at the edge, as in the base
     - yes

The base streams are encoded with the base contexts. A base case in which a neighbor of the other layer has a
condition set decodes differently under ``eco1``, so it is encoded again with the contexts of ``eco1``, from
the same seed and the same syntax elements, in ``eco/eco1/cases`` under the same name. The generator checks
that the new encoding decodes to the base case's entries, and that the base stream does not. Eight of the ten
base cases need it. ``config_live`` and ``end_reset`` decode the same under both rules and run unchanged.
``end_reset`` has one layer in each slice, so no neighbor has the other layer.

.. list-table:: Base slices that decode differently under eco1
   :header-rows: 1

   * - Case
     - Slices
   * - ``workload``
     - all but 18 and 26
   * - ``short``
     - 0, 1, 4, 5, 6, 7
   * - ``layer_switch``
     - 0, 1, 4, 5
   * - ``wide``
     - 0, 1
   * - ``truncated``
     - 6, 13, 15
   * - ``reset``
     - 14
   * - ``drop``
     - 0
   * - ``edges``
     - 1, 7

The re-encoded ``truncated`` differs in one slice. Its slice 6 is cut to the same 20 words, which now hold
935 bins instead of 929, so it has one coefficient entry more. The entries that both cuts complete are equal.

.. list-table:: Runs of eco1
   :header-rows: 1

   * - Run
     - Cases
   * - ``workload``, ``idle``, both ``backpressure``
     - ``workload`` and ``short``, encoded again
   * - ``config_live``
     - ``config_live`` of the base, then the test ``start_reset`` on the base case ``end_reset``
   * - ``layer_switch``
     - ``layer_switch`` encoded again with the engine turns, then the test ``neighbor_layer``
   * - ``drop``
     - ``drop`` encoded again, then the test ``left_mvd``
   * - ``wide``
     - ``wide`` encoded again, then the test ``layer_decision``
   * - ``edges``
     - ``edges`` encoded again, then the test ``layer_reset``
   * - ``truncated``, ``reset_core``
     - the case of the same name (``reset`` for the reset run), encoded again
   * - ``reset_fabric``
     - ``reset`` encoded again, then the test ``end_reset`` on the base case

.. list-table:: Cases of eco1
   :header-rows: 1

   * - Case
     - Covers
     - Rule
   * - ``neighbor_layer``
     - 17 I and P slices of widths 1 to 11 with random or alternating layers, starting in the first row and
       in mid-row. Every
       affected element (``mb_type``, the sums of ``mvd_x`` and ``mvd_y``, both coded block patterns and
       ``coded_block_flag`` of luma, chroma DC and chroma AC) meets a left and a top neighbor of the other
       layer, in both directions of layer switch, in I and P slices. So do the first column, the last column,
       the first row, the first row of a slice, the macroblock below a slice's first one and a skipped
       neighbor. ``mb_qp_delta`` follows macroblocks of the other layer with a nonzero value. ``case.txt``
       counts the bins of each.
     - a neighbor whose ``mb_layer_flag`` differs is unavailable after ``mb_layer_flag``, a skipped neighbor
       included. ``mb_skip_flag``, ``mb_layer_flag`` and ``mb_qp_delta`` keep the base rule.
   * - ``left_mvd``
     - 12 P slices of widths 4 to 13 whose layer alternates by row, so that every top neighbor below a
       slice's first row has the other layer. Each absolute ``mvd_x`` and ``mvd_y`` is drawn from values on
       both sides of 3 and 32, with bit 3 clear and set (0 to 4, 7 to 9, 12, 15, 16, 20, 23, 24, 27, 31 to
       34, 39 to 41, 47, 48, 56, 63, 64, 100 and 1000). The first bin of both components thus takes its
       increment from the left neighbor alone, for every range of the left value, beside a top neighbor of
       the other layer and beside none. ``case.txt`` counts these bins.
     - as above. Every slice decodes differently under the base rule.
   * - ``layer_decision``
     - 19 I and P slices. In 4 of them ``mb_type`` mostly has one bin, so ``mvd_x`` or the luma pattern follows
       the layer flag by one bin, beside neighbors of the other layer. In 3 P slices the first column has the
       other layer than the row above and the macroblock before it has its own layer and magnitudes of 3 or
       more. In 4 the layers form a checkerboard, so every inner macroblock has both neighbors of the other
       layer. 8 short P slices end with an ROI macroblock before the last, whose top neighbor has magnitudes of
       3 or more, and start with a background macroblock with motion vector differences, as every P slice of
       the case does, so a slice that follows one of them on an engine finds the left layer and the top
       magnitudes of the slice before. ``case.txt`` counts the bins and macroblocks of each.
     - as above, with a left neighbor that is not available (row start, slice start) and a top neighbor
       that is not available (first row) left out whatever the drop finds
   * - ``layer_reset``
     - one P slice of 10 macroblocks whose macroblock 4 is skipped, ROI, between two background neighbors
     - as above, and a fabric reset that reaches the engine in the cycle of the layer decision
   * - ``workload``, ``short``, ``layer_switch``, ``wide``, ``truncated``, ``reset``, ``drop``, ``edges``
     - the base case of the same name with the contexts of ``eco1``
     - as above

The test ``layer_reset`` plays its case once with its table writes, which gives the count of ``clk`` cycles
from the header entry to the entry of macroblock 4. A skipped macroblock's entry follows its layer decision by
a fixed count, and the header entry is on the core clock like the abort. The case is then played once for each
offset from 24 cycles before that entry to the entry, without its table writes, with a fabric reset asserted
0.2 ns after the ``clk`` edge at the offset. An abort that reaches the engine before the decision leaves no entry
for the macroblock, and one after it leaves the entry, so the outcomes must switch once, and the last play
without the entry is the one whose abort meets the decision. Every aborted play is checked entry by entry,
and the case is decoded completely after the last reset.

eco2
----

Every base run runs unchanged. The slices of the base cases never start at 510 or 511, and a truncated slice
keeps the error bit 0, so their expected entries are the same under ``eco2``, as the generator checks.

.. list-table:: Runs of eco2
   :header-rows: 1

   * - Run
     - Cases
   * - ``truncated``
     - ``truncated`` of the base, then the test ``stream_error``
   * - ``reset_core``
     - ``reset`` of the base, then the test ``error_reset``
   * - the other ten base runs
     - their base cases and tests, unchanged, ``start_reset`` after ``config_live`` and ``end_reset`` after
       ``reset_fabric`` included

.. list-table:: Cases of eco2
   :header-rows: 1

   * - Case
     - Covers
     - Rule
   * - ``stream_error``
     - 40 slices on the engines in turn, with the packet that closes each slice held back, gaps in the stream
       and varying queue ready. Every engine gets one slice starting with 510 and one with 511, I and P,
       while the other engines decode, and the next slice on that engine decodes after it. Most of them
       leave packets to drain, some after their end, and one fits its first packet. Four slices have two or
       three bits flipped after some bins, two of which then end by their ``end_of_slice_flag`` and two run
       out of bits, and a slice follows each on its engine.
     - the check at the slice start abandons the slice with 0 bins and 0 macroblocks, the end entries on
       both queues carry the aborted and error bits, and the rest of the slice's packets are credited before
       the idle message. Corruption after the first bin decodes to other bins without an abort.
   * - ``error_reset``
     - two slices starting with 510 and 511, each followed by an ordinary slice, all on one engine, for the
       reset sweep below
     - as above, and a reset of either domain in the cycle after the abort

The test ``error_reset`` plays its case once with its table writes and once without, and measures on the
ports the ``clk`` cycles from the header entry of slice 0 to its end entry. The count starts at the header
entry because it is on the core clock like the abort, while the first packet is accepted on the fabric clock
and crosses with a cycle of jitter. The other engines are idle and no table write is pending, so the
initialization waits for nothing and the abort lies at the same offset from the header entry in every play.
The case is then played once for every offset, without its table writes, with a reset asserted 0.2 ns after
the ``clk`` edge at that offset. Each reset starts the case again, and the next play checks that the engine
decodes its next slice.

A fabric reset sweeps from 48 cycles before the end entry to 2 after it. A fabric reset that reaches the
engine before the abort gives end entries without the error bit, and one that comes after leaves the error
entries, so the outcomes must switch once. The first offset with the error bit is the one whose reset reaches
the engine in the cycle after the abort, or in the abort's own cycle if the engine lets the error win there,
and then the next offset is. The core reset has a synchronizer of its own, and the specification lets either
reset take up to 10 ns (11 cycles) to act, so the core reset sweeps 12 cycles either side of that offset, and
on to the end entry. Its outcomes switch once from no end entry to the error entries, and the switch gives
the cycles that the core reset takes to empty the queues.

eco3
----

``eco3`` is the base with the fixes of two faults at a fabric reset (``doc/design_review.rst``, rows 21 and
22), for the streams of today. Its RTL change is one condition of the engine and two of the dispatcher:

- An abort in the cycle in which the engine pushes its end entry no longer sends it back to ``S_FINISH`` or
  sets ``aborted``, so the engine drains the slice that the pushed entry has closed. The abort still sets
  ``discard`` and flushes the input buffer in that cycle, as in the base.
- The dispatcher sets no busy bit while ``fabric_rst`` is high, and clears the busy bit of the engine whose
  header word it has taken and whose payload word 0 it has not forwarded (``header_pending`` and
  ``target_select``) in the first cycle of ``fabric_rst``. That engine is still in ``S_IDLE`` and ignores the
  abort, so it would never report ``done``.

``eco2`` has both changes, beside its stream errors, and ``eco1`` carries them.

``eco3`` has no bench patch and no cases of its own. It plays the base runs, whose cases the model decodes
the same under ``eco3``. ``end_reset`` after ``reset_fabric`` sweeps the first fault on every engine, and
``start_reset`` after ``config_live`` the second.

Netlist change
   Synthesis of the patched RTL changes one net in each engine, the override that reaches the state register
   and ``aborted``, and the next state of the dispatcher's four busy bits. The patch that
   ``scripts/eco_patch.py`` generates from it adds 40 cells and removes 4. The hand edit in ``eco/eco3`` forms
   the same nets from nets of the base in 18 cells, and the equivalence checker proves the edited netlist
   equal to the patched RTL before the layout step runs. The edit is sourced by ``eco/eco3/edit.tcl`` and by
   ``eco1``'s edit, so both revisions have the same cells.

   ``end_entry.tcl`` adds 3 cells an engine (an AO21, an AND3 and a NAND2, 12 in all), because the override
   is a NAND2 of two base nets and the other term is driven by an inverter whose input can be read. A NAND4
   would save one more cell an engine, but the design bars the kit's xp cells.

   ``start_reset.tcl`` adds 6 cells. In the base each busy bit's next state is the inverse of an OA33 of a
   hold term (``rst``, ``done``, the bit's own QN) and a set term (``rst``, a net for no start that the four
   bits share, and the engine's select). The shared net takes ``fabric_rst`` through one OR2. Each bit's
   ``done`` pin takes ``done | (fabric_rst & header_pending & target_select)``, an OAI21 of the bit on the
   QN pins of ``done_stage`` and ``target_select`` and on one OR2 of ``!fabric_rst`` and the QN pin of
   ``header_pending``.

The base's listed misses
------------------------

A fabric reset whose abort reaches an engine in the cycle in which the engine pushes its end entry makes the
base engine push a second, aborted end entry, although the slice has already closed. The test ``end_reset``
of the run ``reset_fabric`` sweeps that cycle on every engine (``tb/README.rst``). The base fails it at the
reset 13 cycles before the end entry, where the end entry of engine 0 leaves each queue normal
(``285c0010...``) and then aborted (``285c0012...``). ``eco3``, ``eco1`` and ``eco2`` leave an end entry that
the abort meets in the cycle of its push as pushed, and pass ``end_reset``. ``eco2``'s ``error_reset`` had
found the same fault at the abort of an abandoned slice, and passes too.

A fabric reset after the base has taken the header word of a slice's first packet and before it has forwarded
payload word 0 leaves that engine busy for good, with no idle message and ``s_axis_tready`` low. The test
``start_reset`` of the run ``config_live`` finds it on every engine, in a pause of the sender after the header
word and across the slice start of a stream that never pauses. ``eco3``, ``eco1`` and ``eco2`` free the
engine and pass.

The base's RTL is frozen, so both misses stay listed in ``signoff/pending``.
