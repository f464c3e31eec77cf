Run 15: sign-off of the run 10 base against the renewed record
==============================================================

Commit ``f59006a`` with ``runs/signoff.csv`` as committed after run 10. ``signoff run
signoff/dingle_ed.toml -j 8`` ran again on the build of run 10, which every own check had passed, so that the
record check compares with the renewed figures.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 92 of the die's 456 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dingle_ed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run 10 (setup +84.7 ps, hold +7.9 ps at FF, 60.6 mW, 71,467 synthesized cells).
The base is therefore signed off on the build of run 10, whose own checks passed in that run. It is not a
second clean build: ``make signoff`` from a clean checkout gave the same figures in run 10, but failed there
on the old record.
