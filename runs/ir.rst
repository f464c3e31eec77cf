IR drop and the power grid
==========================

The first whole sign-off (run 04, commit ``c721e5a``) failed the static drop by factors of 20 and 32 on the two
rails, against the limit of 2% (14 mV of 0.7 V at the typical corner):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1077 s
           fail drop/VDD: 40.063 % (at most 2), 280 mV at g_engine[0].u_engine.u_context_window.g_bank[1].u_bank.u_ram (63.256, 166.512)
           fail drop/VSS: 64.239 % (at most 2), 450 mV at g_engine[2].u_engine.u_context_window.g_bank[1].u_bank.u_ram (63.256, 22.944)
           note: static, with ideal supplies: VDD over its 4 pin shapes on M9; VSS over its 5 pin shapes on M9

Cause
-----

The mesh reached the straps along one row per rail. M8 and M9 were drawn at the bump pitch, with 3 or 4 M8
straps and 4 or 5 M9 straps per rail, and they were connected down only where an M8 strap lay exactly over
an M6 strap of its own net. That happened once per rail (y = 89.457 um on VDD, 164.673 um on VSS), as a via
row 231.552 um long. The current of every cell and SRAM therefore crossed up to 160 um of 0.288 um M6 and
0.12 um M5 to reach that row. The row also cut every M7 track across the die, and its V6 cuts stood 34 nm
apart, which is where the V6.S.1-2-3 findings of run 04 lie.

The load was also too high. The kit's SRAM Liberty charges about 2.75 mW per SRAM (clock-pin internal power
and 129 uW of leakage), and sign-off adds the assumed macro powers on top, so the drop was computed for
104 mW instead of about 63 mW.

Fixes
-----

Sign-off reads SRAM views without internal power or leakage. ``scripts/sram_power_views.tcl`` writes them to
``build/sram_views/`` (``make sram-views``, a prerequisite of ``early``, ``ci`` and ``signoff``), and the
``[[macro]]`` entries name them as typical views, so timing keeps the derate of a typical-only model. The
copies differ from the kit's files only in the removed power groups.

Sign-off feeds each rail at its bumps. The bumps of each rail are 50 um apart, the rails are 25 um apart in x
and y, and the field is centred on the die, which gives 20 bumps per rail (5 columns by 4 rows) on this die.
``scripts/feed_points.py`` reads the die and the M9 straps from the routed DEF and writes one point per bump on
the M9 strap of its rail under it into ``[power]`` of ``signoff/dingle_ed.common.toml``, which the base and
both late-change revisions include.

The grid puts its M8 and M9 straps through the bump lattice, at a seventh of the bump pitch per rail, and
joins M8 to every M5 strap it crosses by a stacked via of four cuts. M7 holds only the pads of those stacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Connection
   * - M1, M2
     - 0.018
     - 0.54 (rows)
     - followpin rails, joined to M5
   * - M5
     - 0.12
     - 5.4
     - to M4 bars of the SRAMs, M6 and M8
   * - M6
     - 0.288
     - 5.4
     - to M5
   * - M8, M9
     - 2.0
     - 7.143 (50 / 7)
     - each other, M8 to M5

A first trial with a 10 um mesh of 1.8 um straps, and stacks from M6 to M9 as well, left VDD at 2.43%. With
the denser mesh, M8 leaves no room for the M6 stacks, and the extra M8 rows give 1,137 stacks from M5 instead
of 932.

Results
-------

Each run took the synthesized netlist and floorplan of run 04 (commit ``c721e5a``) and the working tree's
flow scripts, was routed with ``make final`` in its own build folder, and was judged with
``signoff run --only power,ir -j 4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Grid
     - Power (mW)
     - VDD drop
     - VSS drop
     - Router violations
   * - 04
     - ``build/dingle_ed``
     - mesh at 50 um, one via row per rail, kit SRAM views
     - 104.0
     - 40.06% (280 mV)
     - 64.24% (450 mV)
     - 0
   * - ir 1
     - ``build/power_dev``
     - mesh at 10 um, 1.8 um, stacks from M5 and M6
     - 63.30
     - 2.43% (17.0 mV)
     - 1.89% (13.2 mV)
     - 0
   * - ir 2
     - ``build/power_dev/run3``
     - mesh at 7.143 um, 2.0 um, stacks from M5
     - 63.32
     - 1.10% (7.7 mV)
     - 1.40% (9.8 mV)
     - 0

.. code-block:: text

   PASS  power        4 of 4 items passed, 499 s
   PASS  ir           2 of 2 items passed, 739 s
           note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources
   figures: power_mw=63.322

Of the 63.3 mW, 34.5 mW are the assumed SRAM powers, so the power and drop figures are estimates. In run
ir 2 the worst VDD point is on the SRAM ``g_engine[3]...g_bank[0]`` and the worst VSS point on the north
edge. The grid, routing and macros checks also passed on that layout, and the routed wire length fell from
534,064 um to 527,762 um.

Not checked
-----------

- The drc and lvs decks were not run on the new grid. Its V7 cuts lie under 2.0 um M8 straps, which is the
  kit's maximum M8 width, and the deck's rule V7.M8.AUX.2 on V7 beside M8 edges has not been seen on it.
- Timing with the new SRAM views was not run again. Only power groups were removed.
- ``build/dingle_ed`` has not been rebuilt with the new grid. The feed points in the configuration were
  written from the DEF of run ir 2, whose die is that of run 04.
- The bump field is an assumption of this block. If the SoC places its bumps elsewhere, a rail can have as
  few as 12, and the grid and the feed points must follow the SoC's lattice.
- Current density is not judged, since the kit gives no limits.
