Run 31: release 1.4
===================

Release 1.4 is one ``make signoff`` as committed at ``195f70b``, in a clean worktree of that commit that sits
beside the locked limits, so that sign-off's lock check runs, with ``build/`` a link to an empty folder. It
carries the start-reset fix of run 30 in eco3, eco1, eco2 and the grade, the test ``start_reset`` and its
full-queue plays, and the record rows of run 30.

.. code-block:: text

   SIGNOFF OPEN dingle_ed (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dingle_ed-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   1 open, failing but listed in signoff/pending: signoff-dingle_ed
   52 passed, 0 failed
   # lowest available memory 21095 MB, lowest free disk 82.4 GB, peak of the command's processes 26430 MB, sampled every 60 s

The run took 1 h 55 min. Every own check passed on every design: the flow gate, floorplan, clock insertion,
SLVT share, four-state, scan shift and idle power, the hand-off views, and the routed proofs of the grade,
eco1 and eco3. Each design's ``final.def`` is byte-identical to the one built in the project's checkout for
run 30, and the record check passed on all five.

The base's open items are the listed ones. Its bench and gate-level check fail the runs ``config_live``
(``start_reset``, 16 errors, the first ``slice 0 on engine 0, fabric reset with the sender stopped after its
header word: no idle message for engine 0 within 1000 clk cycles after its release, s_axis_tready stays
low``) and ``reset_fabric`` (``end_reset``, 12 errors), on both netlists from every start, and sign-off
therefore judges neither coverage nor mutants.

.. list-table:: Figures of the five designs
   :header-rows: 1

   * - Figure
     - Base
     - eco1
     - eco2
     - eco3
     - 1g25
   * - setup at SS (ps)
     - +84.7
     - +86.3
     - +86.3
     - +86.3
     - +53.8
   * - hold at FF, SS (ps)
     - +7.9, +30.3
     - +8.6, +30.3
     - +7.9, +30.3
     - +7.9, +30.3
     - +5.0, +18.4
   * - late-change size (added, removed, moved)
     -
     - 282, 0, 214
     - 136, 52, 0
     - 18, 0, 0
     -
   * - power on the workload (mW)
     - 60.6
     - 60.6
     - 60.6
     - 60.6
     - 67.3
   * - static IR drop, VDD and VSS
     - 1.13%, 1.31%
     - 1.13%, 1.31%
     - 1.13%, 1.31%
     - 1.13%, 1.31%
     - 1.24%, 1.46%
   * - idle over full load
     - 11.2%
     - 11.2%
     - 11.2%
     - 11.2%
     - 8.8%
   * - clock insertion, ``clk`` and ``fabric_clk`` (ps)
     - 287.0, 167.9
     - 287.0, 167.9
     - 287.0, 167.9
     - 287.0, 167.9
     - 262.8, 149.8
   * - mutants (all, control), coverage (lines, branches)
     - not judged
     - 27 and 18, 99.65% and 99.25%
     - 27 and 18, 99.65% and 99.35%
     - 27 and 18, 99.65% and 99.24%
     - 27 and 18, 99.65% and 99.24%
   * - DRC stock-rule markers in 92 of 456 windows
     - 41,944
     - 41,953
     - 41,963
     - 41,943
     - 41,611

The grade's worst setup path at SS now runs within engine 0's bin counter (``bin_count[0]`` to
``bin_count[31]``), and its worst hold at SS is a scan input of the input buffer. The steps took about half
the time of run 29's: the base's layout 91 s against 7.5 min, and the five sign-offs 1 h 54 min against
3 h 44 min.

Not run
-------

``make ci`` is not part of the release. It ran afterwards in a fresh clone of ``aa0efe1``, which adds only
this record and documents to the release commit, with an empty ``HOME``: 25 of 25 steps passed in 441 s.
The hand-drawn mutants of ``tests/mutants/eco3`` are not part of ``make signoff`` either, and were played at
``0abccb4``.
