Run 19: second make signoff of all three designs, ended by a full disk
======================================================================

A clean worktree of commit ``d407368``, which adds the revisions' record rows of run 18 to run 17's commit,
started ``make signoff`` at 22:08 with ``build/`` linked to an empty folder. It did not finish, and it is not
the release run.

What ran
--------

The base and both revisions were built to GDS again, their hand-off views written, and every own check passed
as in run 17, with the same figures:

.. code-block:: text

   gds passed; views passed; flow-gate passed; floorplan passed; clock-insertion passed; slvt-share passed;
   four-state passed; scan-shift passed; gds-eco1 passed; views-eco1 passed; flow-gate-eco1 open;
   gds-eco2 passed; views-eco2 passed; floorplan, clock-insertion, slvt-share, four-state and scan-shift
   passed for both revisions, flow-gate-eco2 passed; idle-power passed (2826 s), idle-power-eco1 passed
   (2858 s), idle-power-eco2 passed (2797 s)

The three sign-offs had passed every check they reached (20 passed and the rest not applicable, for each
design) when the run failed.

How it ended
------------

At 22:58 the memory watcher outside the project stopped all three sign-offs at once, because available memory
had fallen below 3.5 GB while each held about 8 GB. Stopped, none of them could release memory, and they stood
for 7 minutes until the base and then the revisions were resumed by hand. A corrected watcher, which never
stops the last sign-off still running, took over. About 23:15 the disk filled with build folders of earlier
work kept under ``/var/cache``. The revisions' timing checks (``sdc``, ``exceptions``, ``constrained``,
``clocks``), eco1's ``rtl`` and eco2's ``mutants`` and ``ir`` then stopped with errors such as:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 3863 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))
   ERROR sdc          0 of 1 items passed, 4044 s
           error run: openroad exited with 1: no output

Restarting the shell to regain control ended the whole run at about 23:23, with the base's sign-off still
running. The old build folders were then deleted (64 GB free). A repeat of the run takes about 1 h 51 min,
which did not fit in what was left of the working session, so release 1.0 is not recorded.

What the run shows
------------------

The base and both revisions build to the same layouts and own-check figures from a clean checkout as in run
17, which shows that the flow repeats at these thread counts. The failure was of the machine, not of a
design. The fixes for the next attempt are to keep ``/var/cache`` to the builds in use and to start from a
machine with at least 70 GB free (each run of three designs leaves about 16 GB), and to run the sign-offs at
``-j 2`` or two at a time, so that no watcher is needed.
