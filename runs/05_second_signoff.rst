Run 05: whole sign-off on the timing-closed RTL and the bump-fed mesh
=====================================================================

Commit ``725515c``, ENGINES = 4, ``make gds`` then ``signoff run signoff/dingle_ed.toml -j 4 --record`` in
a clean checkout of that commit, with the feed points written for its die by ``scripts/feed_points.py``
(committed in ``67d1196``).

The verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing
to judge. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup slack, worst of func and shift at SS, TT, FF
     - +108.9 ps
     - +101.1 ps
   * - hold slack (FF)
     - +8.5 ps
     - +8.6 ps
   * - clock latency and skew of clk (SS)
     -
     - 254.3 ps, 19.1 ps
   * - static IR drop, worst rail
     - 64.2%
     - 1.34% (9.4 mV)
   * - power on the workload
     - 104.0 mW
     - 62.5 mW (34.5 mW of it the stated SRAM powers)
   * - synthesized cells
     - 74,292
     - 73,223
   * - core
     - 231.552 x 185.220 um
     - 231.174 x 184.950 um
   * - structure, crossings, drc, lvs, mutants
     - fail
     - pass (mutants 26 of 30 and 16 of 20)

The drop fell because the mesh now meets the lower straps everywhere instead of in one via row per rail,
the SRAM views no longer count the SRAM power twice, and the rails are fed at the 20 bump points each
(:doc:`ir`). The power figure fell for the second reason. DRC ran on 92 of the die's 456 windows, as the
command draws them, and 41,602 markers of 15 rules that stock blocks also break were not judged. LVS traced
metal and vias to the cells' pins, since ASAP7 has no LVS deck. Paths through the SRAMs rest on their
typical-only views with the 10% derate, so they are estimates, as are power and drop.

The project's own idle-power check failed on this layout (17.8% against 15%), so the design was not yet
signed off as a whole. The cause and fix are in :doc:`06_leaf_gates`.
