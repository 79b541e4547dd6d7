Sixteenth pass: run next-11 to the global route
===============================================

Run ``next-11`` took the RTL of commit 47c9149 (every mend so far except the unicast command rate, which stays open) and the constraints of commit ebde928 from synthesis, at 12 threads. It reached the global route stage in this pass. The detailed route, repair, finish, kit-update ECO and sign-off were not run.

Placement and clock tree
------------------------

Placement ended with +1.2 ps of setup at SS and 96,012 standard cells (13,570 um2, SLVT 0.5%, 170 cells that the kit update would ban). The tree stage left -41.2 ps of ``func`` setup at SS against -7.7 ps for ``next-10``, with 6,280 hold buffers against 6,881. The shift hold repair found 14 endpoints and added 15 buffers, against 282 endpoints in ``next-10``, which confirms the shift constraints' change of the fifteenth pass. The tree stage's worst path runs from ``rd_ready`` to the enable of lane 0's read clock gate at the west end of the die, whose clock arrives about 200 ps before the port registers' clock that the input budget refers to:

::

   450.0 1098.1 ^ input external delay
    95.1 1301.6 v place38455/Y (BUFx12f_ASAP7_75t_SL)
    64.2 1365.8 ^ _144604_/Y (AOI22x1_ASAP7_75t_SL)
         1375.6 ^ g_lane[0].u_lane.u_read_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   -41.2   slack (VIOLATED)

Global route
------------

The first global route met after 12 congestion iterations (8 min 13 s), where the trial of the fifteenth pass had needed 64. With its guides, setup read -240.2 ps at SS and hold -90.5 ps at SS and -111.7 ps at FF before repair, against -263.8, -69.3 and -79.2 ps in ``next-10``. The repairs then left:

.. list-table::
   :header-rows: 1

   * - step of the global route stage
     - ``next-10``
     - ``next-11``
   * - setup repair, worst slack
     - +0.0 ps
     - -61.9 ps (lane 0 read clock gate enable)
   * - hold repair, worst slack left
     - -1.0 ps
     - -18.0 ps (``u_rewrite.decode_head[3]``), 62 buffers
   * - second setup repair on the routed guides
     - +0.0 ps
     - -97.5 ps (``free_count[35]``), 103 endpoints

The path to ``free_count[35]`` starts at ``prefetch_valid`` of the packet queue, placed at x = 24 um, and crosses the die three times on its way to the allocator's bank 3 count at x = 320 um (cells at x = 31, 97, 196, 113, 188, 245 and 320 um, with eleven wire buffers), so its delay is wire, not logic. The same path met in ``next-10``. The placed cells of each unit, read from both global-route databases (instance names by unit prefix, median x), show the cause: the packet queue sits at the west edge in both runs (x = 19 um in ``next-10``, 42 um here), but the bank scheduler moved from x = 82 um to 200 um, between the link pipelines and the allocator, so the packet queue's prefetch request now travels to the middle of the die and its grants back to the allocator's banks at both edges. The packet queue feeds the rewrite unit in the centre band, and nothing in the floorplan holds it or the scheduler there.

The first run of the stage then stopped on the incremental route after the second setup repair:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report held five edges over capacity by one, at x = 160 to 199 um and y = 58 to 64 um, on the rewrite datapath's nets. The incremental route has no congestion iterations, so the stage now routes every net again with them when an incremental route leaves overflow, and keeps the database before the second setup repair (``8_1_global_route.odb``). The stage was run again with that change.

In the second run the stage went through, but the fallback did not act. With ``-allow_congestion`` the incremental route wrote its congestion report only to the file of the first route, so the check of the file given to it found nothing, and both incremental routes after the setup and the shift repairs ended with overflow:

::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route's report again lists five edges over capacity by one, at the same places. The stage now catches GRT-0116 from an incremental route without ``-allow_congestion`` and then routes every net in full. That version has not been run yet.

The database of the stage (``8_global_route.odb``, flow of commit 81eba7f) reads:

.. list-table::
   :header-rows: 1

   * - after the global route stage
     - ``next-10``
     - ``next-11``
   * - ``func`` setup at SS
     - 0.0 ps
     - -101.4 ps, TNS -3.89 ns
   * - ``func`` hold at SS and FF
     - +7.7 ps, -0.8 ps
     - +0.6 ps, -18.0 ps (TNS -0.08 ns)
   * - ``shift`` hold at SS and FF
     - +7.7 ps, +5.0 ps
     - -8.6 ps, -13.7 ps (TNS -1.85 ns)
   * - overflow
     - 0
     - 5 edges, by one each
   * - cells
     - 111,079
     - 113,391

Setup is 100 ps short and hold is missed in both modes, so the database was not routed in detail. The paths that cross the die between the packet queue, the bank scheduler and the allocator, and ``rd_ready`` into lane 0's read clock gate, are to be mended at placement before the stage runs again.

Not run: the detailed route, the repair stage, final, the kit-update ECO, sign-off and the own checks of the layout.
