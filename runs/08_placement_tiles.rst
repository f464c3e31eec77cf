Run 08: placement timing of the east engine tiles
=================================================

Commit ``442639e`` (the RTL of run 07; attempt 4 at the commit that adds this record), ENGINES = 4, built to detailed placement with ``make place`` in a build
folder of its own. Every figure here is clk at SS after detailed placement, with ideal clocks, scan flops,
clock gates, 5% OCV and 3% setup uncertainty. The limit aimed at is -45 ps, 5% of the 900.9 ps period.

Cause
-----

The build reproduces run 07 exactly, -110.41 ps and -0.586 ns. The worst endpoints are the Exp-Golomb sum of
the two engines in the tiles against the east strip:

.. code-block:: text

   g_engine[3].u_engine.u_syntax_parser.magnitude[15]$_DFFE_PP_/D  850.36  960.77 -110.41 (VIOLATED)
   g_engine[3].u_engine.u_syntax_parser.magnitude[14]$_DFFE_PP_/D  850.07  910.93  -60.86 (VIOLATED)
   g_engine[1].u_engine.u_syntax_parser.magnitude[15]$_DFFE_PP_/D  850.31  906.50  -56.19 (VIOLATED)

The same endpoint in each engine has about the same logic delay. The difference is wire:

.. list-table::
   :header-rows: 1

   * - Engine (tile)
     - Slack (ps)
     - Logic (ps)
     - Wire (ps)
     - Start to end (um)
   * - 0 (north-west)
     - +26.6
     - 697.6
     - 36.1
     - 15.2
   * - 1 (north-east)
     - -56.2
     - 672.6
     - 114.9
     - 12.6
   * - 2 (south-west)
     - +39.5
     - 687.5
     - 32.7
     - 17.7
   * - 3 (south-east)
     - -110.4
     - 646.2
     - 170.7
     - 61.5

In engine 3 the register ``magnitude[0]`` stays with its next-state logic and the rest of the parser's
control (``count``, ``element``) at x = 127 to 143 um, by the banks whose pins face west. The other fifteen
bits, ``golomb_weight`` and the adder chain of the sum stand at x = 168 to 176 um, in the 12 um pocket
between the line buffer and the queue column. The first net of the path runs 44 um:

.. code-block:: text

   5  11.8  153.9  234.6  234.6 ^ ...u_syntax_parser.magnitude[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  10  13.9  100.2  116.2  360.0 v g_engine[3].u_engine._16036_/Y (INVx2_ASAP7_75t_L)

In engine 1 it is ``golomb_weight[1]`` (13.2 fF, 154.7 ps) that reaches both halves, the next-state logic of
``magnitude[0]`` at x = 139 um and the sum at x = 168 um. In engines 0 and 2 the sum stands within 15 um of
the control.

The sum is pulled east by the four entry slots of the parser, which take the level magnitude. The slots and
the entry packer follow the entry bus to the demux. For the west engines that bus spreads over the middle of
the next tile. For the east engines it ends against the queue column: ``slot[2]`` and ``slot[3]`` of engine 3
stand at x = 174 um against the column's halo, ``slot[0]`` and ``slot[1]`` at x = 198 to 204 um in the queue
channel, and the entry packer spreads from 160 to 207 um. Global placement with seeds 2 and 3 gave
-101.2 ps and -119.3 ps on the same endpoints of the same engines, so the split belongs to the floorplan and
is not noise.

The split forms while the placer spreads the cells. With global placement stopped early and the cells timed
where they stand, the path of engine 3 has +12.2 ps at an overflow of 0.5, -185.1 ps at 0.3 and -238.9 ps at
the normal end. The placer's timing step at
an overflow of about 0.19 reported a worst slack of -38 to -47 ps, because it times the layout with its own
trial repairs, so the nets of the path never got extra weight.

Attempts
--------

1. Each engine's cells were held to its tile by a region and group (``odb::dbRegion_create``,
   ``odb::dbGroup_create``), with the engine found as the hierarchy its macros share, and the scan swap keeping
   each swapped flop in its group. The placer treats a region as a fence for every other cell. The stage
   registers and the 4,000 or so buffers of the placer's own repairs were pushed into the strips, the engines
   spread evenly over their whole tiles, and the busiest 1% of the routing estimate rose to 11 times its
   target. The clock tree step on this layout put all 910 clock buffers outside the tiles, and clk ended there
   at -261.6 ps after repair.
2. The regions left a 36-row middle band free for the stage registers, the placer kept none of its repairs
   (``-keep_resize_below_overflow 0``, so that no buffer outside a region arose), and the regions were removed
   before detailed placement. The engines still spread evenly over their tiles, with a routing estimate 6 to 7
   times the target. Without regions, the repair setting alone gives -201.9 ps and -321.3 ns, so both parts
   cost.
3. The east tiles were made the mirror image of the west ones, with the macros in reverse order and mirrored
   so that their pins face east. The parser and the arithmetic decoder of engine 3 followed the pins east, but
   its context window stayed west of the line buffer, so the bin recurrence now spans the tile. Of the 1,857
   failing endpoints 831 are in engine 3, led by ``u_arith_decoder.quarter[1]``.

A soft blockage over the two pockets east of the line buffers was run to test the pocket alone. The sum
then stands just north of the line buffer, still 30 um from the control, and WNS moves from -110.4 to
-96.0 ps while TNS grows. Turning off the placer's register spreading changed nothing.

.. list-table::
   :header-rows: 1

   * - Layout
     - clk WNS (ps)
     - clk TNS (ns)
   * - RTL freeze floorplan (run 07)
     - -110.4
     - -0.59
   * - seed 2, seed 3
     - -101.2, -119.3
     - -0.80, -0.45
   * - attempt 1, engine regions over the tiles
     - -521.2
     - -283.0
   * - attempt 2, regions outside the middle band for global placement only
     - -370.4
     - -671.0
   * - attempt 3, east tiles mirrored
     - -99.3
     - -50.5
   * - soft blockage over the east pockets
     - -96.0
     - -0.89
   * - attempt 4, timing weights up to 5 on 20% of the nets
     - -82.0
     - -0.33

4. The placer reweights only the nets that its own timing step finds critical, by at most 1.9 times, and the
   pull of the 117-bit entry bus toward the queue column outweighs that. Global placement was given a weight
   of up to 5 on the worst 20% of the nets (``-timing_driven_net_weight_max 5
   -timing_driven_nets_percentage 20``). The sum of engine 3 stays closer to its control, and the worst
   endpoints are still the ``magnitude`` bits of engines 3 and 1, with 33 endpoints failing in all:

   .. code-block:: text

      g_engine[3].u_engine.u_syntax_parser.magnitude[15]$_DFFE_PP_/D  850.39  932.36  -81.97 (VIOLATED)
      g_engine[1].u_engine.u_syntax_parser.magnitude[15]$_DFFE_PP_/D  850.33  903.70  -53.38 (VIOLATED)
      g_engine[3].u_engine.u_syntax_parser.magnitude[14]$_DFFE_PP_/D  850.07  881.95  -31.88 (VIOLATED)

   Taken through routing, this layout ends at +51.6 ps setup and +3.4 ps hold in the flow's final report
   (+54.9 and +3.7 ps at the freeze floorplan), with SLVT at 3.8% of cells and clk insertion at 287.0 ps, and
   the floorplan check and flow gate pass.

Result
------

All four attempts missed the limit. Attempt 4 lands, because it improves WNS and TNS at placement without a
cost after routing. Attempt 3 has a similar WNS but multiplies TNS and breaks the recurrence of engine 3. The
placed clk WNS stays listed as a miss at -82.0 ps. Its cause is the split of the Exp-Golomb sum from its
control in the two east tiles, where the entry bus ends against the queue column. The clock tree's repair
closes the path.

Unchecked
---------

Attempts 1 to 3 were not taken past placement except attempt 1 to the clock tree, so the routed figures, the
floorplan check and the other own checks were not run on them. Attempt 4 was routed and checked as above;
its sign-off run is recorded with the release. Untried are a region type that the placer treats as a
guide rather than a fence, a macro row of the east tiles shifted against the queue column, and net weights set
from a first placement's own slack rather than the placer's view after its trial repairs.
