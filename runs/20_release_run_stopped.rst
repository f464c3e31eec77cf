Run 20: make signoff at -j 4, stopped
=====================================

A clean worktree of commit ``21f28fb`` started ``make signoff SIGNOFF_THREADS=4`` at 23:26, with each
sign-off at ``-j 4`` instead of 3 so that the run might end within the working session. The base and both
revisions were built to GDS again. With four checks of each sign-off at once, available memory fell below 3 GB
within half an hour of the sign-offs' start, the watcher outside the project stopped two sign-offs for five
minutes, and at 00:13 available memory reached 0.3 GB. The sign-offs had then passed 15, 18 and 19 checks
(base, eco1, eco2) with no failure, about half of each, and could not end before the session did. The run was
stopped at 00:14 and is not recorded.

Three sign-offs side by side need ``-j 3`` at most on this machine (run 17), and ``-j 2`` or two at a time
leave margin. The release run remains to be made at ``-j 3`` or less, on a disk with at least 70 GB free.
