Run 06: leaf clock gates for the idle-power limit
=================================================

Commit ``67d1196`` with the synthesis and scan swap changes of this run, ENGINES = 4, built from synthesis
to the final stage in a build folder of its own. The database before the change was built from the RTL as
it stood before the engine changes of run 03.

Cause
-----

The idle-power check failed on the routed database before the change:

.. code-block:: text

   standard cells at SS 0.63 V 100 C, macros left out: idle 5.035 mW, full load 28.274 mW
   idle over full load 17.8%, limit 15%

That netlist held only the eight root gates. The units that stay on the ungated ``clk`` and ``fabric_clk``
kept clocking every flop at idle, and most of the idle power was spent in their wide data registers: the
middle-band stages ``stage_entry_data`` (512 flops) and ``stage_pkt_data`` (256), the demux's ``slot_data``
(512), ``roi_wr_data`` and ``bg_wr_data`` (128 each), and about 1.5 mW in the clock tree that feeds them.
Each of these registers already loads under an enable, so synthesis had only to turn the enables into gates.

Fix
---

Synthesis now infers leaf gates (ICGx4_ASAP7_75t_L) on every register bank of 8 bits or more that shares an
enable, outside the units that sit behind a root gate. The engines, ``context_init`` and both queues are
left out, because their clock already stops at idle. The first build gated those units too (646 gates) and
met every flow figure, but a second gate level inside the engines saves nothing at idle, lowers only the
full-load figure, and brought the worst gate enable slack down to 84.5 ps.

Synthesis ties the test enable of each gate that it infers low. The scan swap stage moves all of them to
``scan_en``, so the flops behind them shift:

.. code-block:: text

   Note: [SEQ-011] module dingle_ed: 125 clock gates for 1815 bits, of which 0 keep a multiplexer
   scan swap: 125 inferred clock gates moved to scan_en, 0 unloaded tie cells removed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - All units gated
     - Ungated units only
   * - Inferred leaf gates
     - 0
     - 646
     - 125
   * - Synthesized cells
     - 74,311
     - 63,922
     - 71,079
   * - Standard cells after routing
     - 88,823
     - 79,648
     - 85,772
   * - clk insertion delay at SS (ps)
     - 289.1
     - 293.3
     - 281.6
   * - Worst gate enable slack, setup and hold (ps)
     - 318.5, 177.6
     - 84.5, 74.1
     - 143.7, 87.6
   * - Worst setup and hold slack of the flow (ps)
     -
     - 60.8, 3.3
     - 49.6, 4.1
   * - Idle and full-load standard-cell power, unknown start (mW)
     - 5.035, 28.274
     - not measured
     - simulation fails
   * - Idle over full load, unknown start
     - 17.8%
     - not measured
     - simulation fails
   * - Idle and full-load standard-cell power, random start (mW)
     - 5.742, 28.416
     - not measured
     - 2.825, 25.373
   * - Idle over full load, random start
     - 20.2%
     - not measured
     - 11.1%

On the final build the router ended with 0 violations, and these passed: the flow gate, both equivalence
checks, the clock insertion check, the scan shift simulation on all 16 chains, the SLVT share (3.7%), the
sign-off groups design, bench and gatesim, and the early sign-off run on the placed layout.

Unchecked
---------

The idle-power check itself fails on this build before it measures anything. Its four-state netlist simulation
shows unknown values on ``roi_q_valid`` from 6,019 ns in the idle run, and the synthesized netlist does the
same in the workload run from 2,644 ns. The unknowns start in engine registers without a reset
(``u_neighbor_store.increments`` among them) and reach ``u_arith_decoder.table_state`` in the first cycles of
a slice. The same failure is seen in the idle run of a netlist of the same RTL synthesized without any leaf
gate, so it came with the engine changes of run 03, not with the gates. The power figures of the new build
were therefore taken by a scratch copy of the same script that starts the netlist from random values (seed 1)
instead of unknowns, where both runs pass the testbench. The same copy gives 20.2% on the database before the
change, against 17.8% from unknowns, so the random start does not understate the idle share. Only one seed was
run.

The first build, with the engines gated, was not measured for power. The whole sign-off run (timing at every
corner, power, IR drop, DRC and LVS) was not made on either build.
