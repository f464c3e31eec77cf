Run 17: first make signoff of all three designs
===============================================

A clean worktree of commit ``0fb8bc8`` with ``build/`` linked to an empty folder ran ``make signoff`` as one
command, with nothing else on the machine. It built the base from the RTL to GDS at 8 threads, laid out both
revisions from the routed base at 4 threads each, and then ran the three sign-offs (``-j 3`` each) side by
side, each with its hand-off views and every own check beside it (2 threads each). The run took 1 h 51 min
(6,649 s) of wall time.

Tally
-----

.. code-block:: text

   gds                passed     238 s
   gds-eco1           passed     253 s
   gds-eco2           passed     391 s
   views              passed     160 s
   views-eco1         passed     131 s
   views-eco2         passed     177 s
   flow-gate-eco1     open         3 s
   idle-power         passed    2684 s
   idle-power-eco1    passed    2786 s
   idle-power-eco2    passed    2749 s
   signoff-dingle_ed  passed    6028 s
   signoff-dingle_ed-eco1 failed    5888 s
   signoff-dingle_ed-eco2 failed    6018 s
   1 open, failing but listed in signoff/pending: flow-gate-eco1
   27 passed, 2 failed

The other 18 steps (flow gate, floorplan, clock insertion, SLVT share, four-state and scan shift of each
design) passed in under a minute each and are left out above.

.. code-block:: text

   SIGNOFF PASS dingle_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dingle_ed-eco1: run once with --record, and commit it
   SIGNOFF FAIL dingle_ed-eco1 (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL dingle_ed-eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Cause and fix
-------------

The base signed off, with every own check passing. Both revisions failed only the record check. Their rows
in ``runs/signoff.csv`` had been withdrawn with run 16, on the reading that a revision without rows would have
nothing to judge. The sign-off command instead fails a design that has no row. The fix is to record both
revisions from this run's builds (``signoff run ... --record``, run 18) and to run ``make signoff`` again
from a clean checkout (run 19). eco1 also fails its goal of 300 changed cells (397), which
``signoff/pending`` lists, so its verdict cannot be better than open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
     - eco2
   * - setup slack, worst of modes and corners
     - +84.7 ps
     - +26.3 ps
     - +86.2 ps
   * - hold slack at FF and SS
     - +7.9 ps, +30.3 ps
     - +9.1 ps, +30.3 ps
     - +7.9 ps, +30.3 ps
   * - cells added, resized, moved
     -
     - 397, 0, 257
     - 116, 0, 0 (44 removed)
   * - static IR drop, VSS and VDD (estimates)
     - 1.31%, 1.13%
     - 1.31%, 1.13%
     - 1.31%, 1.13%
   * - power (estimate)
     - 60.6 mW
     - 60.6 mW
     - 60.6 mW
   * - mutants (all, control), coverage (lines, branches)
     - 26 of 30, 17 of 20; 99.65%, 99.13%
     - 26 of 30, 17 of 20; 99.65%, 99.15%
     - 26 of 30, 17 of 20; 99.65%, 99.35%
   * - DRC in 92 of 456 windows
     - no error, 41,944 markers in 15 stock-broken rules
     - no error, 42,048 markers in 16 stock-broken rules
     - no error, 41,980 markers in 15 stock-broken rules
   * - idle over full load (own check)
     - 11.2%
     - 11.3%
     - 11.2%
   * - clk insertion at SS (own check)
     - 287.0 ps
     - 287.0 ps
     - 287.0 ps
   * - SLVT share (own check)
     - 3.8%
     - 3.9%
     - 3.8%
   * - scan (own check)
     - 16 of 16 chains, 1,196 bits
     - 16 of 16 chains, 1,203 bits
     - 16 of 16 chains, 1,197 bits

The eco1 layout shows two markers of ``GATE.ACTIVE.S.4`` in the drawn windows, a rule that the base's windows
do not break. Sign-off counts it among the rules that stock blocks also break and does not judge it, and it
was not looked at further here.

Memory
------

Three sign-offs side by side came close to the machine's 47 GB. At 19:46 the available memory fell to 2.9
GB, and a watcher outside the project stopped the newest sign-off's processes for 25 s, after which the
available memory fell to 0.5 GB and then recovered as another check ended. No process was killed and no
check reported a fault. From 19:47 a second watcher, which can stop every sign-off in turn, ran and never
had to act (lowest available memory 4.2 GB). A repeat of this run on a machine of the same size is at risk,
and ``-j 2`` for each sign-off, or two sign-offs at a time, is the safer setting.

Hand-off views
--------------

The run wrote each design's views with ``make views``, ``make views-eco1`` and ``make views-eco2``, one layout
session a corner, into ``build/dingle_ed/views``, ``build/dingle_ed-eco1/views`` and
``build/dingle_ed-eco2/views``. Each folder holds the same set:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dingle_ed.gds``
     - merged layout
   * - ``dingle_ed.lef``
     - abstract
   * - ``dingle_ed.v``
     - routed netlist
   * - ``dingle_ed_slow.lib``, ``dingle_ed_fast.lib``
     - timing models at SS and FF, each from a session with that corner alone
   * - ``dingle_ed_slow.spef``, ``dingle_ed_fast.spef``
     - parasitics of each corner
   * - ``dingle_ed_func.sdc``, ``dingle_ed_shift.sdc``
     - constraints of each mode

The views were written and listed, not read back by a top level.
