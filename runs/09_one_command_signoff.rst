Run 09: one make signoff from a clean checkout
=============================================

Commit ``ad68d9b`` (the RTL of run 07 with the outline set from the frozen figures), ENGINES = 4. A fresh
worktree with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8`` as one command. It
built the SRAM views, emptied the build folder, took the design to GDS, ran ``signoff run
signoff/dingle_ed.toml -j 8`` and then every own check on the same build. Nothing stopped it. The SRAM views
lie in ``build/sram_views``, beside the design's build folder, so the emptied folder does not hold them. The
feed points in ``signoff/dingle_ed.toml`` are those that ``scripts/feed_points.py`` writes for the frozen die.
The machine was shared with other runs, so the times are long.

.. code-block:: text

   gds                passed     225 s
   signoff            passed    3232 s
   flow-gate          passed       8 s
   floorplan          passed      15 s
   clock-insertion    passed      12 s
   slvt-share         passed       6 s
   four-state         passed       1 s
   scan-shift         passed       9 s
   idle-power         passed    2728 s
   9 passed, 0 failed
   real  103m56.523s

Sign-off gave ``SIGNOFF PASS dingle_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with the figures of run 07 to the last digit (setup +118.9 ps, hold +8.9 ps at FF, IR drop 1.32%,
power 60.7 mW, 71,467 synthesized cells), as the RTL and the outline are the same. The lock check now also
holds the die to at most 44,300 um2 (44,282 um2).

What the DRC check covered
--------------------------

The report's words:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128, fakeram_256x64
           note: the deck ran on 92 of the die's 456 windows; --seed draws others
           note: 39637 markers lie in 15 rules that stock blocks break too, and are not judged

The deck ran on 92 of the 456 windows of the die, about a fifth of its area, so 364 windows were not
checked by it. The windows are drawn by the command, and another seed draws others. The 39,637 markers in
rules that stock ASAP7 blocks also break were counted and not judged, and the SRAMs were checked only as
their LEF pins. The router's own check over the whole die found 0 violations.

The idle-power check took 45 minutes here, most of the wall time after sign-off. CI leaves it to ``make
signoff`` from commit ``28dcea6`` on.
