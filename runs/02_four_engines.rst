Run 02: four engines, floorplan and placement
=============================================

Commit ``c721e5a``, ENGINES = 4.

Synthesis gave 74,311 cells (14,236 an engine), so the block has 74,330 instances with its 19 macros. The
outline from the synthesized area at 56% is a core of 231.552 x 185.220 um (ratio 1.250, utilization 0.559).

The first attempt stopped in the floorplan with ``PPL-0111``: the 74 stream, credit and fabric clock pins had
no room at 1 um spacing on the 75 um of west edge below the memory column. The pins are now spaced at 0.5 um,
which still leaves about ten M4 tracks between neighbours.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk WNS
     - clk TNS
     - Other
   * - placement
     - -189.9 ps
     - -66.9 ns
     - utilization 57.8%, fabric_clk met
   * - clock tree
     - 0
     - 0
     - after setup and hold repair at SS and FF
   * - detailed routing
     - met
     -
     - 0 router violations after 7 iterations, no antenna violations, 11.9% SLVT cells

The placement miss is in the recurrence's precomputation (``u_arith_decoder.current_context``,
``current_row``, ``current_shifts``) and the syntax parser's next-state registers (``next_flag``, ``slot``,
``current_index``), at 100 to 190 ps. They are taken back to the RTL (run 03).

The workload gives 1.196 cycles per bin at four engines, so the block decodes 4 x 1.11 / 1.196 = 3.7 Gbin/s.
