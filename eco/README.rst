Late changes
============

Each late change is a revision of the frozen design: ``eco1`` makes a neighbor of the other layer unavailable
for context selection, and ``eco2`` abandons a slice whose offset reaches the range. The exact rules are in
``doc/syntax.rst`` (Late changes). The folder ``eco/REVISION/`` holds the RTL change (``rtl.patch``), the
testbench change with the run list of the revision (``bench.patch``) and the revision's test cases
(``cases/``). The build copies the sources, applies both patches with ``patch -p1`` and builds the copy, so the
base RTL, testbench and cases stay as they are.

The reference model decodes every revision (``--revision`` of ``model/decoder.py``).
``python3 model/generate.py --revision REVISION`` writes the cases of a revision to ``eco/REVISION/cases``, and
``--check`` and ``--compare`` work as for the base cases.

Testbench
---------

Both patches let a run take cases of the revision and play a second test after its own. The sign-off command
takes at most twelve runs, and the base already has twelve, so each new test follows a base run instead of
taking a run of its own.

.. list-table:: Plusargs added
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+revision=REVISION``
     - none
     - a case of the same name in ``eco/REVISION/cases`` replaces the one in ``tests/cases``
   * - ``+next=TEST``
     - none
     - once the run's own test has ended with every slice decoded, the test ``TEST`` on the case of that name,
       with the engines idle

The ``eco2`` patch also adds the tests ``stream_error`` and ``error_reset``. For the second, the sender can
start slices on one engine only and send the case again after a fabric reset without its table writes. The
bench still looks at nothing but the ports, so it runs on the netlists unchanged.

eco1
----

The RTL change leaves the neighbor store's registers as they are in the base and changes only where the
parser reads them. A neighbor is kept when it is available and its layer flag equals the parser's ``layer``
register. The kept pair replaces ``left_available`` and ``top_available`` in the index logic of
``coded_block_flag`` and masks the bits of the registered increments that each come from one neighbor (the
conditions of both coded block patterns). The first bins of ``mvd_x`` and ``mvd_y`` take the registered
increment of the sum when both neighbors are kept, the increment of the one kept neighbor's magnitude alone
(compared with 3 and 32, as for the sum), or 0. The first context of ``mb_type`` is selected while the layer
bin is decoded, so the parser forms it for both values of the bin, each from the neighbors of that layer, and
the bin selects between the two candidates as it does for every element.

Synthesis of the base removed bits 0 to 20 of ``left_record`` and ``top_record``, which the base never
reads. The change therefore reads the left neighbor's fields from ``snapshot``, which the same advance
writes with the same bits, and derives the top neighbor's layer flag and ``mb_type`` condition from the
registered sums of both neighbors once the left neighbor's part is known. The top neighbor's magnitudes
have no other source once the next column's word is read, so the neighbor store gains one register,
``top_mvd_increments`` (4 bits), which each advance loads with the increments of the top neighbor's
magnitudes alone. It is the only new register of the change.

.. list-table:: Registers that eco1 reads
   :header-rows: 1

   * - Register
     - Bits
     - Content
     - In the base netlist
   * - ``left_available``, ``top_available``
     -
     - availability of each neighbor
     - yes
   * - ``layer`` (parser)
     -
     - layer flag of the current macroblock, once decoded
     - yes
   * - ``snapshot``
     - 1, 2, 9 to 20
     - left neighbor's layer flag, ``mb_type`` condition and clamped magnitudes of ``mvd_x`` and ``mvd_y``
     - yes
   * - ``increments``
     - 15:14, 13:12
     - sums of both neighbors' layer flags and ``mb_type`` conditions
     - yes
   * - ``increments``
     - 11:10, 9:8
     - increments of the ``mvd_x`` and ``mvd_y`` sums
     - yes
   * - ``increments``
     - 7:0
     - coded block pattern conditions, each of one neighbor
     - yes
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
that the new encoding decodes to the base case's entries, and that the base stream does not. Eight of the nine
base cases need it. ``config_live`` decodes the same under both rules and runs unchanged.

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
     - ``config_live`` of the base, unchanged
   * - ``layer_switch``
     - ``layer_switch`` encoded again with the engine turns, then the test ``neighbor_layer``
   * - ``drop``
     - ``drop`` encoded again, then the test ``left_mvd``
   * - ``wide``, ``truncated``, ``edges``, ``reset_fabric``, ``reset_core``
     - the case of the same name (``reset`` for the reset runs), encoded again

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
   * - ``workload``, ``short``, ``layer_switch``, ``wide``, ``truncated``, ``reset``, ``drop``, ``edges``
     - the base case of the same name with the contexts of ``eco1``
     - as above

eco2
----

Every base run runs unchanged. The slices of the base cases never start at 510 or 511, and a truncated slice
keeps the error bit 0, so their expected entries are the same under ``eco2``.

.. list-table:: Runs of eco2
   :header-rows: 1

   * - Run
     - Cases
   * - ``truncated``
     - ``truncated`` of the base, then the test ``stream_error``
   * - ``reset_core``
     - ``reset`` of the base, then the test ``error_reset``
   * - the other ten base runs
     - their base cases, unchanged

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

Open failure
------------

A fabric reset whose abort reaches an engine in the cycle in which the engine pushes its end entry makes it
push a second end entry, although the slice has already closed. The base engine does this at an ordinary
slice end, which no base run reaches. It showed when ``error_reset`` was played with ordinary slices on the
base RTL, a fabric reset 13 cycles before the end entry leaving an aborted copy after it. The ``eco2`` engine
does it at the abort of an abandoned slice, and ``error_reset`` finds it at the first offset after the abort,
where the end entry ``337c0002000000000000000000000000`` of engine 3 leaves each queue twice. The run
``reset_core`` of ``eco2`` fails on it. An abort that meets the push of the end entry must leave the entry as
pushed.
