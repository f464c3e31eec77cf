Run 04: first whole sign-off
============================

Commit ``c721e5a``, ENGINES = 4, the routed layout of run 02, ``signoff run signoff/dingle_ed.toml -j 4``
in a clean checkout of that commit. The GDS given to it was left over from run 01 and did not match the
database, so drc and lvs judged the wrong file; their rule findings are repeated on a fresh GDS in a later run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first finding
   * - slack
     - pass
     - setup +108.9 ps, hold +8.5 ps over func and shift at SS, TT and FF
   * - clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - equiv, rtl, gatesim, bench, coverage, design, size
     - pass
     - 74,292 cells; rtl rests 76 of 42,640 points on random cycles
   * - placement, macros, grid, routing, power
     - pass
     - 103.97 mW on the workload
   * - structure
     - fail
     - each ``scan_out`` driven twice in the netlist written from the layout
   * - crossings
     - fail
     - 1,797 unlisted crossings from ``rst_n`` and ``fabric_rst_n``
   * - ir
     - fail
     - 40.1% on VDD, 64.2% on VSS, fed only at the block's M9 pin shapes
   * - drc, lvs
     - fail
     - stale GDS; also M4.AUX.3 (152), M4.S.2 (10), M7.W.2 (2), V6.S.1-2-3 (992)
   * - mutants
     - fail
     - 25 of 30 and 13 of 20, with the testbench of that commit
   * - record
     - error
     - no ``runs/signoff.csv`` yet

The crossings came from the reset bypass of the synchronizers. Synthesis had mapped
``rst = scan_mode ? !arst_n : rst_sync`` into an AOI222 with a consensus term ``rst_n & !rst_sync``, which
joins the reset port to every synchronously reset register whatever ``scan_mode`` is, so case analysis could
not cut it. The bypass is now an instantiated AO22 cell kept through synthesis, and the Gray pointers, FIFO
words and reset ports are listed (commit ``b72d85e``).

The double drivers came from the scan stitch, which rewires ``scan_out`` to the chain's last flop. Port
buffering then gave the port a buffer net of another name, and the netlist written from the layout drove the
port both from the buffer and by an assignment from that net. The net is renamed after its port once ports
are buffered (commit ``b72d85e``).

The drop and the grid's via spacing are taken up in :doc:`ir`. The mutant bars were met by the testbench of
commit ``14e5d2d``.
