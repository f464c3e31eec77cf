Run 13: eco1 with the reworked RTL change, signed off over its limits
=====================================================================

Commit ``e2cc84c``, with ``scripts/eco_patch.py`` of ``6915c54`` (a patch over the cell limit is still
written). The base is the routed database of run 10 (``f59006a``), copied into a fresh worktree. The RTL
change of eco1 now updates the neighbor store's registers when the layer flag is decided, so the parser reads
the increments unchanged. Only the first context of ``mb_type``, which is selected while the layer bin is
decoded, still changes inside the context select. ``make eco1 THREADS=6``, then ``signoff run
signoff/dingle_ed-eco1.toml -j 6 --record`` and every own check with ``REV=eco1`` beside it.

The change
----------

.. code-block:: text

   eco patch: 200 changed registers, 24 new registers, 0 changed macro pins
   eco patch: 2145 cells added, 200 reconnected pins, 1243 cells removed, 925 s
   eco patch: OVER THE LIMIT: 2145 cells added, limit 300

Of the 200 changed registers per design, 136 are the arithmetic decoder's ``table_state``,
``current_context`` and ``context_valid`` and the parser's ``current_index``. The layer-1 candidate of
``mb_type``'s first context changes the context read in the same cycle, so the decoder's state registers
change function. Their synthesized cones share few nets with the base's, and the netlist step copies them.
That halves the first patch of run 11 (4,203 cells) and is still seven times the limit.

Layout
------

.. code-block:: text

   eco eco1: 4792 nets to route
   [INFO RCX-0910] Routed: setup slack -266.864, total -31338.182, hold slack 3.379, pins at or over limits 0.
   [INFO RCX-0911] Round 5 kept: setup slack 27.155, total 0.000, hold slack 0.692, pins at or over limits 0.
   eco eco1: added 3105 removed 1243 resized 2727 moved 2126

The repair closed setup after the incremental route at the cost of 960 more cells and 2,727 resized ones.

Sign-off
--------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 4 (all): .../rtl/neighbor_store.sv:104: g_engine[1].u_engine.u_neighbor_store.snapshot[12] stuck at 0 in 'total <= 7'd32', in the logic of g_engine[1].u_engine.u_neighbor_store.left_mvd_increments
   FAIL  goals        2 of 4 items passed
           fail cells_changed: 5832 (at most 300)
           fail cells_moved: 2126 (at most 1000)
   SIGNOFF FAIL dingle_ed-eco1 (not signed off): 27 passed; failed: mutants, goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: bench (the 12 eco1 runs), frozen (ports, clock tree but the 24 new flops, pins,
pin order, outline, M8 and M9), equivalence with the synthesized patched RTL (264 outputs, 14,074 register
next states), slack, electrical, crossings, gate simulation, power, IR, DRC in the drawn windows and LVS.
The mutant that survived in the new logic leaves bit 3 of the left neighbor's motion vector magnitude at 0
in the comparison with 32. A later case, ``left_mvd``, decodes every magnitude class with the left neighbor
alone, and the mutant still survived (25 of 30 again, ``--only mutants``). The parser clamps each magnitude to
33 before the neighbor store, and the bit decides the comparison only at 40, so the mutant changes no output.
Sign-off does not try the proof that would set it aside on a design of this size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 10)
     - eco1
   * - cells added, resized, moved, removed
     -
     - 3,105, 2,727, 2,126, 1,243 (13,940 nets rerouted)
   * - setup slack, worst of modes and corners
     - +84.7 ps
     - +86.2 ps
   * - hold slack at FF and at SS
     - +7.9 ps, +30.3 ps
     - +6.3 ps, +20.3 ps
   * - static IR drop, power (estimates)
     - 1.31%, 60.6 mW
     - 1.32% (9.3 mV), 61.2 mW
   * - idle over full load (own check)
     - 11.2%
     - 12.2% (3.253 of 26.659 mW)
   * - clk insertion at SS (own check)
     - 287.0 ps
     - 287.2 ps
   * - SLVT share (own check)
     - 3.8%
     - 7.5%
   * - scan chains (own check)
     - 16 chains
     - 16 chains, 24 flops more, 1,205 pattern bits shifted
   * - mutants (all, control), coverage (lines, branches)
     - 26 of 30, 17 of 20; 99.65%, 99.13%
     - 25 of 30, 17 of 20; 99.65%, 99.14%

Every own check passed: flow gate, floorplan with the base comparison, clock insertion, SLVT share,
four-state simulation, scan shift and idle power.

What follows
------------

Two well-founded attempts have missed the limit. A third needs the netlist step to rectify the context
select in place, rewiring the base's gates behind the ``mb_type`` candidate at several points at once rather
than copying the cones. About 36 gates per engine differ where the change starts, so such a patch would take
about 170 cells and the 24 flops. That was not done here.
