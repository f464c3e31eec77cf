Slice data syntax and decoding process
======================================

Each engine decodes the CABAC-coded macroblock layer of one slice at a time. This chapter defines the
decoding process exactly. The reference model (``model/``) follows it, the engine implements it, and the
testbench compares the two entry by entry. The arithmetic decoding follows the usual 9-bit CABAC engine (see
*High-performance CABAC decoder VLSI design and implementation*, chapter 2), but the state tables, context
assignment and macroblock syntax are the ones given here.

Bitstream
---------

The slice bitstream is the concatenation of the payload words of the slice's packets, leaving out word 0 of
the first packet, which is the slice header. Each word is read from bit 63 down to bit 0. The stream has
``L = 64 * (payload words - 1)`` bits.

A slice is truncated when the decoder must read bit ``L`` or later. The bin that needed the bit is not
completed. Bits that the hardware has fetched ahead but not consumed do not count.

Slice header
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``slice_type``
     - 0 for an I slice, 1 for a P slice
   * - 62
     - reserved
     - written as 0, ignored
   * - 61:56
     - ``slice_qp``
     - 0 to 63; values above 51 are used as 51 by the initialization
   * - 55:48
     - ``width``
     - picture width in macroblocks, 1 to 255, and 0 for 256
   * - 47:32
     - ``first_mb``
     - address of the slice's first macroblock
   * - 31:0
     - reserved
     - written as 0, ignored

The channel of the slice is taken from the header of its first packet (:doc:`interface`).

Probability states and tables
-----------------------------

A context is one byte: bit 6 is ``mps`` and bits 5:0 are ``state`` (0 to 62). Bit 7 is always 0.
The tables are computed, not typed, with ``alpha = (0.01875 / 0.5) ** (1/63)`` and ``p(s) = 0.5 * alpha ** s``:

- ``rlps[s][q] = max(6, floor((256 + 64 q) p(s) + 0.5))`` for ``q`` = 0 to 3.
- ``next_lps[0] = 0``, and for ``s`` > 0, ``next_lps[s] = min(s, max(0, floor(ln(2 p') / ln(alpha) + 0.5)))``
  with ``p' = alpha p(s) + 1 - alpha``.
- ``next_mps[s] = min(s + 1, 62)``.

``model/tables.py`` computes them in double precision and writes ``rtl/cabac_tables.sv``. Note that
``rlps[s][q]`` is at most half the smallest range of quarter ``q``, so a most probable symbol renormalizes by at
most one bit, and a least probable one by ``8 - floor(log2(rlps))`` bits.

Context initialization
----------------------

Each init table holds 1,024 pairs ``(m, n)`` of signed bytes. Table word ``w`` (64 bits) holds the pairs of
contexts ``4w`` to ``4w+3``. Pair ``k`` of a word lies in bits ``16k+15:16k``, with ``m`` in the upper byte.
With ``qp = min(slice_qp, 51)``:

- ``pre = clip(1, 126, ((m * qp) >> 4) + n)``, where ``>>`` is an arithmetic shift.
- If ``pre <= 63``: ``state = 63 - pre`` and ``mps = 0``. Otherwise ``state = pre - 64`` and ``mps = 1``.

Context bank word ``w`` holds contexts ``4w`` to ``4w+3``, context ``4w+k`` in bits ``8k+7:8k``. Both
layer banks of the engine are written with the same 256 words, and contexts 0 to 7 are also loaded into the
engine's shared context registers.

Arithmetic decoding
-------------------

At the slice start ``range = 510`` and ``offset`` is the first 9 bits of the stream. ``read()`` returns the
next stream bit.

A regular bin with context ``c``:

1. ``q = (range >> 6) & 3``, ``r = rlps[c.state][q]``, ``range = range - r``.
2. If ``offset >= range``: the bin is ``1 - c.mps``, ``offset = offset - range``, ``range = r``. If
   ``c.state = 0``, ``c.mps`` is inverted. ``c.state = next_lps[c.state]``.
3. Otherwise the bin is ``c.mps`` and ``c.state = next_mps[c.state]``.
4. While ``range < 256``: ``range = 2 range`` and ``offset = 2 offset + read()``.

A bypass bin: ``offset = 2 offset + read()``. If ``offset >= range``, the bin is 1 and
``offset = offset - range``, else 0.

A terminating bin: ``range = range - 2``. If ``offset >= range`` the bin is 1 and no bit is read. Otherwise
the bin is 0 and the renormalization of step 4 follows.

Binarizations
-------------

- Truncated unary with maximum ``cmax`` (TU): ``v`` ones followed by a zero, and no zero when ``v = cmax``.
- Exp-Golomb of order ``k`` in bypass bins (EGk): while a bypass bin is 1, ``v = v + 2**k`` and ``k = k + 1``.
  Then ``k`` bypass bins, most significant first, are added to ``v``.
- UEG3 (motion vector differences): a TU prefix with ``cmax = 9`` in regular bins. If the prefix is 9, an EG3
  suffix is added. A nonzero value is followed by a sign bypass bin, 1 for negative.
- Level (``coeff_abs_level_minus1``): a TU prefix with ``cmax = 14`` in regular bins. If the prefix is 14, an EG0
  suffix is added.

Conforming streams keep every Exp-Golomb prefix below 16 ones, motion vector differences within
-8,192 to 8,191 and levels within -32,767 to 32,767. Fields that would overflow keep their low bits.

Macroblock addresses and neighbors
----------------------------------

Macroblocks are decoded at ``mb = first_mb, first_mb + 1, ...`` until the end of the slice. With ``W`` the
width, ``x = mb mod W``. The left neighbor A is available if ``x > 0`` and ``mb - 1 >= first_mb``. The top
neighbor B is available if ``mb - W >= first_mb``, and is the macroblock at column ``x`` of the line above,
which the engine keeps in its line buffer. A skipped neighbor counts as available, with ``mb_type = 0``,
all coded block pattern bits and coded block flags 0, and zero motion vector differences. A macroblock
without motion vector differences (skipped or intra) has both components 0. A conforming slice ends at
address 65,535 or before.

Luma 4x4 blocks are numbered 0 to 15 in z-order. Block ``b`` lies in 8x8 quadrant ``b >> 2`` at column
``2 (b >> 2 & 1) + (b & 1)`` and row ``2 (b >> 3) + (b >> 1 & 1)``. Chroma AC blocks are numbered 0 to 3 in
each component, at column ``b & 1`` and row ``b >> 1``.

Macroblock syntax
-----------------

Context indices below are base plus increment. ``condA`` and ``condB`` are 0 for an unavailable neighbor.

.. list-table::
   :header-rows: 1

   * - Order
     - Element
     - Present when
     - Binarization
     - Contexts
   * - 1
     - ``mb_skip_flag``
     - P slice
     - one regular bin
     - 0 + condA + condB, cond: neighbor not skipped
   * - 2
     - ``mb_layer_flag``
     - always
     - one regular bin (1 is ROI)
     - 3 + condA + condB, cond: neighbor's layer flag is 1
   * - 3
     - ``mb_type``
     - not skipped
     - TU, cmax 5
     - I slice 8, P slice 16; bin 0: condA + condB, cond: neighbor not skipped and ``mb_type`` not 0;
       bins 1, 2: 3, 4; bins 3, 4: 5
   * - 4
     - ``mvd_x``, ``mvd_y``
     - P slice, ``mb_type`` 0 to 2
     - UEG3
     - x 24, y 32; bin 0: 0, 1 or 2 for a sum of neighbors' absolute values of that component below 3,
       3 to 32, above 32; bins 1, 2, 3: 3, 4, 5; bins 4 to 8: 6
   * - 5
     - ``coded_block_pattern`` luma
     - not skipped
     - four regular bins, quadrants 0 to 3
     - 40 + condA + 2 condB, cond: the neighboring quadrant's bit is 0
   * - 6
     - ``coded_block_pattern`` chroma
     - not skipped
     - TU, cmax 2
     - bin 0: 44 + condA + 2 condB, cond: neighbor's chroma pattern not 0; bin 1: 48 + condA + 2 condB,
       cond: neighbor's chroma pattern is 2
   * - 7
     - ``mb_qp_delta``
     - either pattern not 0
     - TU, cmax 52
     - bin 0: 52 + 1 if the previous macroblock of the slice has a nonzero ``mb_qp_delta``; bin 1: 54;
       later bins: 55
   * - 8
     - residual blocks
     - see below
     - see below
     - see below
   * - 9
     - ``end_of_slice_flag``
     - always
     - terminating bin
     - none

A skipped macroblock has only elements 1, 2 and 9. In a P slice ``mb_type`` 0 to 2 are inter types and 3 to 5
intra, and in an I slice all are intra. ``mb_qp_delta`` value ``k`` maps to ``(k + 1) / 2`` for odd ``k`` and
``-k / 2`` for even ``k``. A macroblock without the element has ``mb_qp_delta = 0``.

For the luma pattern, quadrant ``i``'s left neighbor is quadrant ``i - 1`` of this macroblock for odd ``i``,
else quadrant ``i + 1`` of A. Its top neighbor is quadrant ``i - 2`` of this macroblock for ``i >= 2``, else
quadrant ``i + 2`` of B. Quadrants of this macroblock are always available.

Residual blocks
---------------

The blocks follow in this order: luma blocks 0 to 15 whose quadrant bit is set (category 0, 16
coefficients), then Cb and Cr DC if the chroma pattern is 1 or 2 (category 1, 4 coefficients), then Cb AC
blocks 0 to 3 and Cr AC blocks 0 to 3 if the chroma pattern is 2 (category 2, 15 coefficients). Category
``c`` has base ``64 + 44 c``: ``coded_block_flag`` at +0, significance at +4, last at +19 and level at +34.

1. ``coded_block_flag``: increment condA + 2 condB, cond: the neighboring block of the same category and
   component has its flag set. For luma, the left block is in this macroblock if the block's column is above
   0, else column 3 of A in the same row; the top block is in this macroblock if its row is above 0, else row
   3 of B in the same column. For chroma DC the neighbors are A's and B's DC blocks. For chroma AC the same
   rule applies on the 2x2 grid. A block of this macroblock that is not coded has its flag 0 and is available.
2. If the flag is 1, the significance map for ``i = 0`` to ``n - 2``: a significance bin with increment
   ``i``. If it is 1, a last bin with increment ``i``, and a 1 ends the map. If no last bin was 1,
   coefficient ``n - 1`` is significant.
3. Levels, from the highest significant position down. With ``gt1`` and ``eq1`` counting earlier levels of the
   block above 1 and equal to 1: prefix bin 0 has increment 0 if ``gt1 > 0``, else ``min(4, 1 + eq1)``.
   Later prefix bins have increment ``5 + min(4, gt1)``. The level is the binarized value plus 1, then its
   sign follows as a bypass bin, 1 for negative.

Entries
-------

An engine emits entries as their fields complete. The entry formats are in :doc:`interface`.

- Header entry, on both queues, at the slice start.
- Macroblock entry, on the macroblock's layer queue, once its ``mb_qp_delta`` is decoded. Without
  ``mb_qp_delta``, the entry is complete after the layer flag of a skipped macroblock, and after the chroma
  pattern of any other. Fields of elements that the macroblock does not have are 0.
- Coefficient entries, on the same queue, for each block whose flag is 1. They carry the levels in decoding
  order, four to an entry, and an entry is emitted when its fourth level's sign is decoded or the block ends.
- End entry, on both queues, after the ``end_of_slice_flag`` of value 1, or at an abort.

When a slice is truncated, the entries already complete stay, the entry in progress is dropped, and the end
entries carry the abort flag. A slice with fewer than 9 bits is truncated before its first bin and has only
its header and end entries. The end entry counts the macroblocks whose ``end_of_slice_flag`` was decoded and
every completed bin of the slice (regular, bypass and terminating).

Late changes
------------

Two revisions differ from the base decoding process above, each by one rule. The base revision is the one
that current streams use.

Revision eco1, neighbor layer
   For the elements decoded after ``mb_layer_flag`` (``mb_type``, ``mvd_x``, ``mvd_y``, both coded block
   patterns and ``coded_block_flag``), a neighbor macroblock A or B whose ``mb_layer_flag`` differs from that
   of the current macroblock is unavailable. Its ``condA`` or ``condB`` is then 0, and its absolute motion
   vector differences count as 0 in the sum for ``mvd_x`` and ``mvd_y``. A skipped neighbor has a layer flag
   like any other macroblock and follows the same rule. ``mb_skip_flag`` and ``mb_layer_flag`` keep the base
   rule, because the current macroblock's layer is not known when they are decoded. The increment of
   ``mb_qp_delta`` depends on the previous macroblock of the slice, not on a neighbor, and is unchanged, as
   are the blocks and quadrants of the current macroblock, which are always available.

Revision eco2, stream errors
   The decoder checks ``offset >= range`` when the first 9 bits have been read and after every bin but a
   terminating bin of value 1, which leaves the offset at or above the range and ends the slice. When the
   check holds, the slice is abandoned at once. No further bin is decoded, the entries already complete stay,
   the entry in progress is dropped, and the end entries on both queues carry the aborted bit and the error
   bit (tag bit 117). The end entry counts the macroblocks and bins completed before the abort. The rest of
   the slice's packets are drained and credited as after a truncation, and the engine then reports idle.
   A truncated slice whose offset never reached the range keeps the error bit 0.

   Every other decoding step keeps ``offset < range`` once it holds. After a regular bin the offset is below the
   new range in both outcomes, and doubling both with a new bit in the offset keeps the order. The check can
   therefore hold only at the start, when the first 9 bits are 510 or 511, and a corrupted slice is
   abandoned before its first bin, with 0 bins and 0 macroblocks. Corruption later in a slice decodes to
   other bins and elements without an abort.
