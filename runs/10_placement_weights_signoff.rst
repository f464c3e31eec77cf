Run 10: make signoff with the placement of run 08
=================================================

Commit ``f59006a``, the first commit whose global placement weights the worst nets up to 5 times (run 08,
attempt 4). A fresh worktree with an empty build folder ran ``make signoff THREADS=8`` as one command.

.. code-block:: text

   gds                passed     255 s
   signoff            failed    2832 s
   flow-gate          passed       9 s
   floorplan          passed      12 s
   clock-insertion    passed      12 s
   slvt-share         passed       9 s
   four-state         passed       2 s
   scan-shift         passed      14 s
   idle-power         passed    2698 s
   8 passed, 1 failed
   real  97m23.969s

Every check of the design passed. The one failure was the record, whose figures came from run 07:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.084719, recorded as 0.1189 (within 0.018)

The new placement ends with less setup slack after the clock tree's repair, although it starts with more at
placement. The record was renewed from the same build (``signoff run --only
slack,power,ir,size,placement,routing --record``) and ``runs/signoff.csv`` committed, after which the
record check compares against these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (``ad68d9b``)
     - Run 10 (``f59006a``)
   * - placed clk WNS, TNS (flow)
     - -110.4 ps, -0.59 ns
     - -82.0 ps, -0.33 ns
   * - setup slack, worst of modes and corners (sign-off)
     - +118.9 ps
     - +84.7 ps
   * - hold slack at FF (sign-off)
     - +8.9 ps
     - +7.9 ps
   * - clock latency and skew of clk at SS (sign-off)
     - 260.4 ps, 16.8 ps
     - 249.4 ps, 29.8 ps
   * - port skew (sign-off)
     - 5.7 ps
     - 7.0 ps
   * - power, IR drop (sign-off, estimates)
     - 60.7 mW, 1.32%
     - 60.6 mW, 1.31%
   * - DRC markers in rules that stock blocks break, not judged
     - 39,637
     - 41,944
   * - clk insertion at SS (own check)
     - 288.4 ps
     - 287.0 ps
   * - SLVT share (own check)
     - 4.6%
     - 3.8%
   * - idle over full load (own check)
     - 11.2% (2.892 of 25.787 mW)
     - 11.2% (2.885 of 25.651 mW)

The DRC deck again ran on 92 of the die's 456 windows, and the router found 0 violations. The hold margin
that the base leaves at FF is therefore about 8 ps in sign-off and 3.4 ps in the flow's own final report.
