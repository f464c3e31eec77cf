Run 14: sign-off of eco2 and its own checks
===========================================

Commit ``1cd7cb0``, in a fresh worktree whose base build was copied from run 10 (``f59006a``, whose base
stages are unchanged at ``1cd7cb0``). ``make eco2 THREADS=8`` patched the sources, synthesized them, wrote the
netlist patch and ran the late-change script on the base's routed database. Then ``signoff run
signoff/dingle_ed-eco2.toml -j 8 --record`` ran, and beside it every own check with ``REV=eco2``.

.. code-block:: text

   gds-eco2           passed     342 s
   flow-gate-eco2     passed       3 s
   floorplan-eco2     passed      27 s
   clock-insertion-eco2 passed     9 s
   slvt-share-eco2    passed       2 s
   four-state-eco2    passed       1 s
   scan-shift-eco2    passed       4 s
   idle-power-eco2    passed    2924 s
   signoff-eco2       passed    2938 s
   9 passed, 0 failed

Sign-off gave ``SIGNOFF PASS dingle_ed-eco2: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. The record is not applicable because this run wrote the revision's first figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 92 of the die's 456 windows; --seed draws others
           note: 41986 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS dingle_ed-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 10)
     - eco2
   * - cells added, resized, moved, removed
     -
     - 116, 3, 0, 44 (119 of 300 changed, 0 of 1,000 moved), 415 nets rerouted
   * - setup slack, worst of modes and corners
     - +84.7 ps
     - +86.0 ps
   * - hold slack at FF and at SS
     - +7.9 ps, +30.3 ps
     - +7.9 ps, +30.3 ps
   * - static IR drop, power (estimates)
     - 1.31%, 60.6 mW
     - 1.31% (9.2 mV), 60.6 mW
   * - equivalence with the synthesized patched RTL
     - proved
     - 264 of 264 outputs, 14,054 of 14,054 register next states
   * - mutants (all, control) and coverage (lines, branches)
     - 26 of 30, 17 of 20; 99.65%, 99.13%
     - 26 of 30, 17 of 20; 99.65%, 99.35%
   * - bench cycles per bin
     - 1.196
     - 1.196
   * - idle over full load (own check)
     - 11.2% (2.885 of 25.651 mW)
     - 11.2% (2.886 of 25.662 mW)
   * - clk and fabric_clk insertion at SS (own check)
     - 287.0 ps, 167.9 ps
     - 287.0 ps, 167.9 ps
   * - SLVT share (own check)
     - 3.8%
     - 3.8%
   * - scan chains (own check)
     - 16 chains, 10 and 13 of 896 and 895 flops
     - 16 chains, 10 and 13 of 898 and 897 flops, 1,198 pattern bits shifted

The bench of the revision runs its 12 runs with the eco2 cases (``eco/README.rst``), among them the
corrupted slices and the resets swept around the abort. The worst hold path is the base's, a shift path
inside engine 2's neighbor store. The frozen check found no change of ports, pins, pin order, outline, the
M8 and M9 layers or the clock tree beyond the four new ``error`` flops on existing leaves.

After sign-off the equivalence checker proved the routed netlist of the revision equal to its patched RTL,
with the scan outputs left out and the scan enable held at 0, as ``equiv-final`` proves the base. It found
no difference, and its verdict was equivalent with the 19 SRAMs compared at their pins
(``tools/excerpts/eco2_equiv_final.txt``). It ran as ``make REV=eco2 -o build/dingle_ed-eco2/final.odb -o
build/dingle_ed-eco2/synth/synth.v build/dingle_ed-eco2/equiv_final/pass``, because with ``REV`` set the
base's rule for ``final.odb`` would otherwise rerun the finish step in the revision's folder.

The DRC deck ran on 92 of the 456 windows, so most of the die was checked only by the router's own check
(0 violations). The views of the revision were not written in this run.
