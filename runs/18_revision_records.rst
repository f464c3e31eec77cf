Run 18: records of both revisions
=================================

Both revisions' figures were recorded from the builds of run 17 (commit ``0fb8bc8``), in worktrees of the same
commit whose ``build/`` pointed at that run's folder:

.. code-block:: text

   signoff run signoff/dingle_ed-eco1.toml --record -j 6 --out ...
   signoff run signoff/dingle_ed-eco2.toml --record -j 6 --out ...

The two ran side by side. Each wrote its design's rows to its own copy of ``runs/signoff.csv``, and the rows
were joined into the committed file with the base's rows of run 10 unchanged.

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dingle_ed-eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dingle_ed-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs repeated the figures of run 17 (eco1: setup +26.3 ps, hold +9.1 ps, 397 changed cells; eco2:
setup +86.2 ps, hold +7.9 ps, 116 changed cells). eco1 stays open on its goal of 300 changed cells, which
``signoff/pending`` lists. Each run took about 55 minutes at ``-j 6``.
