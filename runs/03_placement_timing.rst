Run 03: closing clk at placement in the RTL
===========================================

Commits ``c721e5a`` (start) to ``85ab90a`` (end), ENGINES = 4, placement at SS with ideal clocks, 5% OCV,
3% setup uncertainty and scan flops in.

Placement missed clk by 189.9 ps over about 1,970 endpoints. The paths showed four causes, each found in the
full path reports (``placed_setup.txt``):

- The offset compare was a three-operand adder chain of about 560 ps, fed by a two-stage barrel shift of
  about 440 ps, and three slow gates followed the bin before ``current_context``.
- The candidate context path ran from the parser through the window read and the rLPS table into the row
  register, about 840 ps already in synthesis.
- The Exp-Golomb suffix decoded ``1 << order`` and added it with a 16-bit ripple adder.
- The second bypass bin drove 28 registers of the motion vector difference through its negation.

The fixes hold the offset as range - offset - 1 (so a least probable symbol only shifts it and each quarter
needs one subtraction), put the rLPS table after the state register, build the parser's next-state registers
for both bin values with the bin selecting last, register the next 18 stream bits, the Exp-Golomb weight,
the neighbour availability and the window's list target ahead of use, and keep motion vector differences as
sign and magnitude. Three assertions in the RTL guard the new invariants, and each was seen to fail the
testbench when broken.

.. list-table::
   :header-rows: 1

   * - Step
     - clk WNS (ps)
     - clk TNS (ps)
     - Failing endpoints
     - Cells
   * - start
     - -189.9
     - -66,916
     - about 1,970
     - 74,311
   * - offset as a gap, stream bits registered, bin selects last
     - -93.6
     - -37,278
     -
     - 74,215
   * - rLPS table after the state register
     - -63.4
     - -3,204
     - 202
     - 69,879
   * - list target registered
     - -43.8
     - -1,093
     - 97
     - 69,680
   * - Exp-Golomb weight register
     - -45.3
     - -98
     - 12
     - 71,518
   * - bin select and inversion out of the parser's selects
     - -39.4
     - -397
     - 41
     - 73,041
   * - motion vector differences as sign and magnitude
     - -35.6
     - -1,899
     - 187
     - 72,844
   * - subtractions formed per quarter, then selected
     - -25.5
     - -523
     - 79
     - 73,242

Several attempts made things worse and were reverted: compare trees and one-hot selects that synthesis
merged, carry-select adders (-148 ps), a one-hot table state, and a second compare for the parser's bin.
fabric_clk met in every run and the workload stayed at 1.196 cycles per bin.

Placement is noisy here: a rewrite of one select into the same logic moved WNS from -25.5 to -31.1 ps and
TNS from -0.5 to -3.9 ns, so a later run of unchanged intent can land some 30 ps either side. The remaining
endpoints are the parser's ``magnitude`` (-25.5 ps, bypass compare into the Exp-Golomb register select), the
window's context words (-10.7 ps, the updated context fanning out to 64 words), an init table output
(-5.7 ps) and the gap register (-3.4 ps). The clock tree's repair closes them. Hold, routing and sign-off
were not run in this series.
