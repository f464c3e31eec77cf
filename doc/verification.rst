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
