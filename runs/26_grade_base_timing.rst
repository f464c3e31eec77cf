Run 26: the released base timed at the 1.25 GHz grade's clock
==============================================================

The routed base of release 1.2 (commit ``54320cd``, run 25) was timed against the constraints of the speed
grade ``dingle_ed-1g25`` as committed in ``075b252``: ``clk`` at 800 ps, setup uncertainty 24 ps, hold
uncertainty 8 ps and every crossing bounded at 800 ps. Nothing was rebuilt. The layout is a copy of run 25's
``final.odb``, ``final.def``, ``final.spef`` and ``final.v``. It was closed at 900.9 ps, where sign-off read
+84.7 ps. Every figure below comes from the commands of this run.

Timing was read in two ways. The layout tool's timer ran ``scripts/time_layout.tcl``, which reads the
database and its SPEF, then the constraints with the clock tree marked as built, the SPEF again, and times
without the tool's own margin factors, as the flow's final report does. ``scripts/timing_classes.py`` groups
its worst endpoints by unit and path class and pairs them with sign-off's. Sign-off ran its ``slack`` check
on the base's DEF with the grade's limits and modes.

.. code-block:: text

   export CORE_PERIOD=800 CORE_SETUP_UNCERTAINTY=24 CROSSING_BOUND=800 HOOKS=tools/hooks
   TIME_DB=rel12_base/final.odb TIME_SPEF=rel12_base/final.spef TIME_REPORT=base_0g8.tsv \
       <layout tool> -exit -no_splash -threads 4 scripts/time_layout.tcl
   python3 scripts/timing_classes.py base_0g8.tsv --signoff signoff/timing/func/SS/sta.tsv
   signoff run base_0g8.toml --only slack -j 4 --out /var/cache/dingle_ed/step1/signoff

The kit's variables came from ``flow/config.mk``. The scratch configuration ``base_0g8.toml`` names the
base's ``design.json``, ``build/dingle_ed/synth/synth.v``, the copied ``final.def`` and
``build/dingle_ed/final.gds``, includes ``signoff/dingle_ed-1g25.limits.toml``, and has the two modes of
``signoff/dingle_ed-1g25.toml`` with their variables. It includes a copy of ``signoff/dingle_ed.common.toml``
without its two ``[[mode]]`` entries. Included files add up, so the first attempt, with the common file
itself, stopped with ``each [[mode]] needs a name of its own and its sdc files``, although its configuration
passed ``signoff validate``. The grade's own configuration had the same fault, so the base's two modes moved
out of the common file into ``signoff/dingle_ed.modes.toml``, which the base and the revisions include, and
the grade keeps its own modes with their variables.

Result
------

.. list-table:: Timing of the base at 800 ps
   :header-rows: 1

   * - Reading
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - flow timer, flow's SPEF
     - -13.90
     - -45.84
     - 28
     - +30.60
     - not timed
   * - flow timer, sign-off's SPEF
     - -14.34
     - -84.93
     - 34
     - +30.33
     - not timed
   * - sign-off
     - -13.15
     - -56.65
     - 32 of 29,450
     - +30.3
     - +7.9

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 814 s
           fail setup/func/SS: -0.013151 ns (at least 0), bg_q_ready to u_bg_queue.capture_ptr[7]$_SDFFE_PP0P_/D; 32 of 29450 endpoints miss, by 0.05665 ns in all
   figures: period_ns=0.8 setup_slack_ns=-0.013151 hold_slack_ns=0.007865

Setup at TT and FF, hold at every corner and the shift mode pass. The FF hold figure is that of run 25
(``neighbor_store.snapshot`` into a scan input), which the period does not move.

Worst endpoints
---------------

The worst 200 endpoints of ``clk`` lie in two units, and sign-off's worst 200 are the same set but for two
endpoints. The 200th endpoint stands at +27.5 ps in the flow's reading and +33.1 ps in sign-off's.

.. list-table:: Worst 200 endpoints, flow timer (slack in ps)
   :header-rows: 1

   * - Unit
     - Class
     - Count
     - Worst
     - Median
   * - ``u_bg_queue``
     - queue port
     - 198
     - -13.9
     - +11.0
   * - ``g_engine[2].u_engine``
     - other (``bin_count``)
     - 2
     - +18.6
     - +21.1

Behind them the slack rises steeply. Sign-off counts 84 endpoints under +10 ps, 291 under +50 ps and 1,153
under +80 ps. To see every class, the worst 2,000 endpoints (down to +84.0 ps) were grouped too, and the base's
placed database was timed with the same script on estimated wires and ideal clocks
(``TIME_DB=build/dingle_ed/placed.odb TIME_WIRES=placement``). That reading is -47.0 ps WNS and -2,240 ps TNS.

.. list-table:: Classes at 800 ps (slack in ps)
   :header-rows: 1

   * - Class
     - Routed, count in worst 2,000
     - Routed, worst
     - Routed, median
     - Placed, worst
   * - recurrence
     - 783
     - +36.6
     - +67.9
     - -30.7
   * - context select
     - 591
     - +48.5
     - +77.5
     - -24.2
   * - shifter
     - 92
     - +48.8
     - +72.1
     - +8.9
   * - Exp-Golomb
     - 50
     - +31.9
     - +69.6
     - -29.5
   * - queue port
     - 415
     - -13.9
     - +28.3
     - none in the worst 2,000
   * - other
     - 69
     - +18.6
     - +73.6
     - -47.0
   * - crossing
     - 0
     - +590.4
     -
     -
   * - clock gate
     - 0
     - +148.3
     -
     -

The worst crossing into ``clk`` is ``u_dispatcher.head_data`` from the ingress FIFO's entries (the worst one
out of it, into ``u_credit_port.announced``, has +536.4 ps), and the worst clock-gate enable is
``u_layer_demux.clockgate$_44``. The path classes are stated in ``scripts/timing_classes.py``. A path launched
by the arithmetic decoder counts as recurrence wherever it ends, because the decoded bin is the late select
of every parser and window register.

Flow against sign-off
---------------------

.. list-table:: Flow minus sign-off slack on shared endpoints (ps)
   :header-rows: 1

   * - Endpoints
     - Median
     - Quartiles
     - Range
   * - worst 200, flow's SPEF
     - -0.1
     - -5.3 to +0.3
     - -7.4 to +1.1
   * - worst 2,000, flow's SPEF
     - -6.5
     - -8.1 to -5.1
     - -54.4 to +1.8
   * - worst 2,000, sign-off's SPEF
     - -0.7
     - -4.6 to -0.4
     - -48.5 to 0.0

The flow reads the worst 2,000 endpoints 6.5 ps below sign-off at the median, which the grade's 10 ps setup
margin covers. Most of that comes from the extraction, since with sign-off's SPEF the median falls to -0.7 ps.
Sign-off sets its own via resistances before it extracts. The tail is the timers' own. The worst pairs are the
level negation into ``u_entry_packer.entry_data[35]`` and ``spare[35]`` in engines 0 and 3, a chain of 15 AO21
cells, where the flow reads +47.7 ps and sign-off +96.3 ps. The path was timed once more in OpenROAD's own
timer on sign-off's database and SPEF, which gave sign-off's +96.3 ps. Both timers see the same cells and
loads, and from the sixth AO21 on the flow reads each stage about 6 ps slower (37.6 against 31.8 ps).

Cause and estimates
-------------------

Only the background queue's ready input misses. Its budget counts from the mean clock arrival (268.4 ps), and
after the 360 ps input delay the path holds five hold buffers before the capture logic:

.. code-block:: text

   360.0  628.4 v input external delay
    33.4  671.0 v hold11940/Y (BUFx4_ASAP7_75t_L)
    30.3  701.4 v hold11941/Y (BUFx4_ASAP7_75t_L)
    26.7  728.1 v hold16504/Y (BUFx2_ASAP7_75t_L)
    22.7  751.0 v input5391/Y (BUFx12f_ASAP7_75t_L)
    33.0  787.9 v hold9583/Y (BUFx4_ASAP7_75t_L)
    20.0  808.0 v hold9584/Y (BUFx6f_ASAP7_75t_L)
    30.2  838.3 v u_bg_queue._2733_/Y (OA21x2_ASAP7_75t_SL)
   ...
   -13.9   slack (VIOLATED)

The buffers add 143 ps at SS. Behind them the ``capture`` term leads into the increment of ``capture_ptr``
(seven cells), or through a three-stage tree to the 128 ``spare_data`` enables. The hold slack of every
``bg_q_ready`` path at FF is at least +51.4 ps (``spare_valid``). The first three buffers take about 40 ps of
it at FF and about 90 ps of setup at SS. ``roi_q_ready`` has one such buffer, and its queue's worst endpoint
is +50.4 ps. The buffers were placed by the hold repairs behind the clock tree, which ran with the tool's
margin factors. At the clock tree checkpoint those factors read the FF hold of these paths as +16.0 ps,
against +37.3 ps without them.

The other classes pass on this layout, so their estimates come from the placed reading. The base's repairs
after the tree recovered those figures, and they must find them again at 800 ps after synthesis at the
target.

.. list-table:: What each class needs at 800 ps
   :header-rows: 1

   * - Class
     - To find (ps)
     - Path
     - Likely means
   * - queue port
     - 24 routed, at a 10 ps margin
     - 5 hold buffers on ``bg_q_ready`` (143 ps), then the ``capture`` term into the pointer's increment or
       a 3-stage enable tree, wire 14 ps
     - repairs without the margin factors (``REPAIR_AIM = 0``), which should leave the buffers out, or three
       buffers taken off by hand
   * - other (``bin_count``)
     - 57 placed, 0 routed (+18.6)
     - 32-bit counter, 21 cells with a chain of ten AND gates, wire 3 ps
     - synthesis at the target, which gives a prefix increment
   * - recurrence
     - 41 placed, 0 routed (+36.6)
     - ``table_state`` through the LPS table, the compare and an FA and MAJ chain into ``range_q``, 22 cells,
       608 ps of logic and 6 ps of wire, 5 SLVT
     - synthesis at the target, then sizing and SLVT on the loop (SLVT is 3.8% of cells against 25%)
   * - Exp-Golomb
     - 40 placed in engine 3, 27 in engine 1, 0 routed (+31.9)
     - the sum's carry chain, 15 to 17 cells. In engine 3 ``magnitude[0]`` stands 57 um from
       ``magnitude[15]``
     - placement of the east engines' sum beside its control (the east tiles read 18 to 36 ps below the west
       ones when placed), and synthesis at the target for the ripple sum
   * - context select
     - 34 placed, 0 routed (+48.5)
     - the parser's ``block`` through the window's select into the decoder's ``context_valid``, 22 cells,
       none SLVT
     - sizing and SLVT after synthesis at the target
   * - shifter
     - 1 placed, 0 routed (+48.8)
     - ``position`` and ``lag`` into ``head``
     - none
   * - crossing, clock gate
     - 0 (+590.4, +148.3)
     - ``u_dispatcher.head_data``, the gate enables of ``u_layer_demux``
     - none

In the routed reading wire delay is at most 29 ps on any of the 2,000 paths, so apart from the queue port's
hold buffers and the east Exp-Golomb sum the classes are a matter of logic depth. The counter, the sum, the
entry packer's negation and the scale of ``u_context_init`` (10 full adders, +35.7 ps routed) are all ripple
chains, which synthesis at the target should shorten. The grade's settings synthesize at high effort.

Not run or not checked
----------------------

No layout was built and nothing was repaired, so every estimate above is a reading of the base's netlist and
placement, not a result of the grade's flow. Removing the three hold buffers was not tried, and the FF hold
figure after removal is the timer's sum of the buffers' delays, not a timing of a changed layout. The flow
timer read the slow corner alone. Sign-off ran only its ``slack`` check. The electrical, clock and SDC checks
at 800 ps were not run, and ``signoff/dingle_ed-1g25.toml`` itself was not run. The placed and clock tree
checkpoints (``placed.odb``, ``cts.odb``) and ``groute.odb`` were timed with the same script to see that it
runs on estimated wires. Only the placed figures are used here. The cause of the 6 ps a stage between the
timers on the AO21 chain was not traced.
