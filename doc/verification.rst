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
