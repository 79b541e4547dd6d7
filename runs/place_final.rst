Placement at the committed RTL
==============================

Run ``place-final`` is ``make place THREADS=6`` in a clean clone of commit c2b013d, with ``EDIT_ENGINES`` = 2. The same commit passed ``make ci`` in a clean clone in about 12 minutes: design, bench (16 of 16 items) and mutants, the model tests, the flow through global placement with both modes' constraints read strictly and the floorplan check, and ``signoff run --early`` on the globally placed database.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 81,498 cells, 36,326 um2 with the macros, 5,519 um2 of it sequential
   * - floorplan
     - core 329.6 x 207.4 um, 54.4% starting utilisation, 22 macros placed as planned
   * - placement
     - 96,673 standard cells without taps, 13,435 um2, 58.7% utilisation
   * - setup at SS, func
     - WNS -41.3 ps, TNS -57.4 ns, ideal clocks
   * - SLVT share
     - 1.5%
   * - would be banned by the kit update
     - 553 instances (0.57%)

The worst paths after repair::

   double_allocation$_SDFF_PP0_/D                              940.40  981.71  -41.31 (VIOLATED)
   g_lane[2].u_lane.g_input[0].u_clock_gate.u_cell/ENA         878.74  902.01  -23.27 (VIOLATED)
   u_packet_queue.entry_total[341]$_DFF_P_/SE                  915.25  938.25  -23.01 (VIOLATED)

The first runs from the allocator's prefetched free index through its compare into the double-allocation flag, with about 240 ps of buffered wire between the compare and the flag's register. A register stage after the compare would remove it, since the checker may report a cycle late. The second is the enable of the lanes' input clock gates, which must settle earlier than a flip-flop's data. The third is ``scan_en`` reaching the packet queue's scan flops through the enable tree within its 500 ps functional budget. All three lie within the 50 ps that the placement stage allows before the clock tree.

Slew repair left 34 pins over the 320 ps limit, the worst at 645 ps, and ``test_mode`` at 383 ps. These are not judged before the whole run.

Mutants drawn by ``signoff`` left five survivors, each noted in the run with its place: ``pb_hazard.sv:45`` (a queued link entry that always drains before the packet's first link read), ``pb_bank_sched.sv:176`` (the write-back age saturation, which only delays a write-back), ``pb_read.sv:353`` (the walk limit of drop walks, which never meet a chain over 63 cells), ``pb_link.sv:101`` (a drop-walk grant term that the order of operations makes redundant) and ``pb_apb.sv:298`` (the held template half, which the ``clk`` domain copies before it could change at the interface's clock ratio). No port-level test reaches them. Coverage from the bench is 98.8% of lines and 98.2% of branches.

The layout picture ``runs/layout_6_place.png`` is this run's placed database, drawn by the picture target of that commit (OpenROAD's image at 0.12 um a pixel without the grid, reduced to 1,200 pixels with ImageMagick).
