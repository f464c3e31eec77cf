Run 01: first synthesis and layout at six engines
=================================================

Commit ``657ba7c``, ENGINES = 6, flow through detailed routing.

Synthesis gave 106,260 cells, of which each engine took 14,325. With the 25 macros that is 106,285
instances against the planned 80,000. The shared units (queues, demux, initialization, ingress and glue)
came to about 20,300 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - engine (each of 6)
     - 14,325
   * - ``u_context_init``
     - 5,053
   * - ``u_layer_demux``
     - 4,130
   * - top-level glue
     - 3,874
   * - ``u_roi_queue``, ``u_bg_queue``
     - 1,959, 1,961
   * - ``u_fifo``
     - 1,740
   * - ``u_dispatcher``
     - 1,106
   * - ``u_axis_rx``, ``u_credit_port``
     - 296, 191

The instance count is about 20,300 + 14,325 ENGINES cells plus 3 ENGINES + 7 macros. Four engines give about
77,600 and five about 91,900, so ENGINES was set to 4, the nearest in the accepted range of 3 to 7. The
throughput scales with it (see :doc:`02_four_engines`).

The layout reached detailed routing with no router violations. At placement, clk missed by 280.5 ps (TNS
-102.1 ns, 2,269 endpoints). The worst paths ran through the engine's arithmetic decoder
(``current_context``), the syntax parser and the context window into the SRAM enables. The repairs behind the
clock tree closed setup with 17.0% SLVT cells, and the router's own extraction gave +30.4 ps of setup slack and
+2.2 ps of hold slack.
