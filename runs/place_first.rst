First placement of the whole block
==================================

Run ``place-1`` took the first complete RTL, with four edit engines, through synthesis, floorplan, grid, scan replacement and placement. Synthesis gave 81,035 cells, 18,344 of them flip-flops, and placement ended with 90,764 standard cells at 58.4% utilisation.

The placed design missed the clock by 307 ps::

   rd_valid (output)                     520.00  827.27 -307.27 (VIOLATED)
   cmd_ready (output)                    470.00  776.85 -306.85 (VIOLATED)
   rq_ready (output)                     520.00  798.91 -278.91 (VIOLATED)
   g_lane[0].u_lane.output_read_pointer[1]$_SDFFE_PP0P_/D   932.93 1192.18 -259.25 (VIOLATED)
   free_count[11]$_SDFFE_PP0P_/D                            932.95 1153.01 -220.05 (VIOLATED)

and the worst path of all ran from ``test_mode`` through the reset synchroniser's bypass mux into the APB staging registers (slack -216 ps against the 1 ns crossing bound). The output ports were led by the same cause. Every ready and valid port is gated by the synchronised reset so that it closes at once when ``rst_n`` falls, and ``test_mode`` reaches that gate through the bypass mux, so each path counted the 500 ps input budget of ``test_mode`` and the 450 ps output budget of the port in one cycle. ``test_mode`` is held low in functional operation, so the functional constraints now hold it at 0 by case analysis and leave its timing to the shift mode.

The other misses were in the RTL: the lane's output-buffer read pointer behind ``rd_ready``, the allocator's free-cell count, the rewrite datapath's edit stage, and the lane's input clock-gate enables. The RTL was changed before ``place-2``, after which the output pointer and the free count no longer appear among the worst paths.

.. list-table::
   :header-rows: 1

   * - run
     - engines
     - synthesis cells
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - banned by kit update
   * - place-1
     - 4
     - 81,035
     - 90,764
     - -307.3
     - -458.4
     - 2.7%
     - 1,061 (1.17%)
   * - place-2 (RTL timing fixes)
     - 4
     - not kept
     - 99,266
     - -415.5
     - -109.8
     - 1.6%
     - 519 (0.52%)
   * - place-3 (``test_mode`` held in func, two engines)
     - 2
     - 81,737
     - 96,795
     - -50.9
     - -92.1
     - 0.9%
     - 314 (0.32%)

In ``place-2`` the RTL fixes had cleared the internal paths but the outputs still started at ``test_mode`` (-415 ps at ``rd_valid``). ``place-3`` is the first run with the case analysis. These three runs were made on the working tree while the RTL changed, so they do not name a commit and the synthesis report of ``place-2`` was overwritten before it was read. The runs table gives the committed runs.
