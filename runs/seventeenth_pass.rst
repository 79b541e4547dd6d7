Seventeenth pass: next-11 made again, and run next-12 from the early binding
============================================================================

The databases of the earlier passes were no longer on the build machine, so run ``next-11`` (RTL of commit 47c9149, constraints of ebde928, flow of 9d3e783) was made again from synthesis at 12 threads. During the pass the RTL changed for the unicast command rate (commit 36b2bda, design review row 32), and run ``next-12`` took that RTL through the same flow, also at 12 threads.

Run next-11 made again
----------------------

Placement and the tree stage gave exactly the figures of the sixteenth pass: +1.2 ps of setup and 96,012 cells after placement, and -41.2 ps (TNS -75.1 ps) with 107,529 cells after the tree and the shift hold repair. Synthesis took 87 s, global placement 28 minutes, placement 6 and the tree stage 23.

A fence was tried first for the registers of the packet queue and the bank scheduler, the two units whose placement makes the die-crossing path of the sixteenth pass. The flat synthesis keeps unit names on registers only, so the fence could hold 1,726 cells (626 um2), and it was set west of the link macros. Global placement diverged in both trials, with a box of 1,120 um2 and one of 1,885 um2 on the row and site grid:

::

   [INFO GPL-0015] Region area:                  1120.000 um^2
   [INFO GPL-0017] Fixed instances area:         2453.027 um^2
   [INFO GPL-0018] Movable instances area:        653.665 um^2
   [INFO GPL-0019] Utilization:                   -49.036 %
   [INFO GPL-0023] Placement target density:      -0.4900
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The fixed area was 2,453 um2 for both boxes, the area of every tap cell in the core, so the placer counts all fixed cells of the core into a region and leaves it no room. The fence was dropped and is not in the flow.

A timing probe of the tree database (propagated clocks, placement parasitics, SS) shows where the two worst paths lose their time. ``rd_ready`` comes in at x = 145 um and goes to one inverter (``INVx5``) placed at x = 246 um, whose output returns west to lane 0's read clock gate at x = 86 um:

::

    1098.1 rd_ready ()
    1171.5 _126347_/A (246 20)
    1260.0 place38455/A (111 18)
    1312.2 _144604_/B1 (86 46)
    1375.6 g_lane[0].u_lane.u_read_clock_gate.u_cell/ENA ()
   slack -41.2

The path to ``free_count[35]``, at -5.7 ps on the tree, already runs from the packet queue's ``prefetch_valid`` at x = 24 um through cells at x = 97, 196, 113, 188, 298 and 325 um, with two chains of wire buffers. It is the path that the global route stage of the sixteenth pass left at -97.5 ps.

The global route stage then repeated the sixteenth pass up to its second setup repair: -61.9 ps after the first setup repair (lane 0's read clock gate enable), hold -18.0 ps at FF after 62 hold buffers, and -97.5 ps on ``free_count[35]`` after the second setup repair. Its incremental route again stopped with GRT-0116, and the stage's fallback of commit 88e0d2c routed every net again, which met after 10 congestion iterations (10 min 47 s) with no overflow:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   incremental route left overflow (GRT-0116), every net routed again
   [INFO GRT-0303] Global routing runtime = 00:10:47

The next incremental session, for the shift hold repair, then stopped the stage:

::

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 92 EST-0104

The incremental session of the second setup repair was never closed, since ``global_route -end_incremental`` stopped with the error, and the parasitics estimator then refused the resizer's next session. This reading comes from the order of the commands and was not traced in the tool's code. The stage left only its checkpoint before the second setup repair (``8_1_global_route.odb``), so ``next-11`` has no global route database. The fallback is not usable as it stands. It was not changed in this pass, because any change of the stage's script reruns the stage of ``next-12`` as well, and ``next-12`` did not need the fallback.

Run next-12
-----------

Run ``next-12`` took the RTL of commit 36b2bda, in which a command binds to a packet once the writer has handed it to the packet queue and the head prefetch starts from the handover (design review row 32), with the constraints and flow of run ``next-11``.

.. list-table::
   :header-rows: 1

   * - stage
     - ``next-11``
     - ``next-12``
   * - placement, setup at SS
     - +1.2 ps
     - -0.4 ps
   * - placement, cells
     - 96,012
     - 94,557
   * - tree stage, ``func`` setup at SS
     - -41.2 ps, TNS -75.1 ps
     - -4.0 ps, TNS -8.5 ps
   * - tree stage, ``func`` hold at SS and FF
     - +4.9 ps, +4.6 ps
     - +9.6 ps, +4.5 ps
   * - shift hold repair
     - 14 endpoints
     - 11 endpoints
   * - cells after the tree stage
     - 107,529 (15,109 um2)
     - 107,618 (15,264 um2)

The worst tree-stage endpoints of ``next-12`` are the packet queue's ``prefetch_cell[4]`` (-4.0 ps) and ``rewrite_select[2]`` (-3.3 ps). The read clock gate enables are not among the failing endpoints. Where the new placement put the ``rd_ready`` inverter was not probed.

The global route stage of ``next-12`` took 79 minutes. The first route met after 11 congestion iterations (8 min 3 s), and with its guides setup read -249.3 ps at SS and hold -39.3 ps at SS and -76.8 ps at FF before repair, against -240.2, -90.5 and -111.7 ps for ``next-11``. No incremental route of the stage left overflow, so the fallback was not used.

.. list-table::
   :header-rows: 1

   * - step of the global route stage
     - ``next-11``
     - ``next-12``
   * - setup repair, worst slack
     - -61.9 ps (lane 0 read clock gate enable)
     - -7.0 ps (lane 3 head slot 0 clock gate enable)
   * - hold repair
     - -18.0 ps left, 62 buffers
     - +5.0 ps, 778 buffers
   * - second setup repair on the routed guides
     - -97.5 ps (``free_count[35]``)
     - -9.6 ps (lane 3 head slot 0 clock gate enable)
   * - incremental route after it
     - GRT-0116, then EST-0104 in the shift hold repair
     - no overflow
   * - ``shift`` hold after its repair, SS and FF
     - not reached
     - -2.4 ps, -13.7 ps (TNS -37.2 ps)
   * - cells
     - no database
     - 110,457 (15,577 um2)

The stage's summary after the second setup repair reads, for ``func``:

::

   slow  setup WNS     -9.6  TNS      -12.4  hold WNS   -26.7  TNS   -5699.7
   fast  setup WNS    126.8  TNS        0.0  hold WNS   -26.2  TNS   -2707.7

The hold figures there are scan-input (``SI``) pins of the rewrite datapath and the lanes, which the flow's functional constraints leave timed because ``scan_en`` is free in the flow, and which the shift hold repair then takes on. Three endpoints miss setup, all by less than 10 ps: lane 3's head slot 0 and slot 2 clock gate enables (-9.6 and -1.6 ps) and ``rewrite_select[2]`` (-1.2 ps). One pin misses the slew limit (``scan_en_tree_2_3/A``, 362 ps against 320 ps). The path from the packet queue's ``prefetch_valid`` to the bank free counts, which decided the sixteenth pass, is not among the failing endpoints. Its placement was not probed in this run.

With setup within 10 ps and no overflow, the database was routed in detail (``make route``, 12 threads).

Detailed route
--------------

``make route THREADS=12`` ran alone on the machine. The router's sweeps gave:

.. list-table::
   :header-rows: 1

   * - sweep
     - ``next-10``, violations
     - ``next-12``, violations
     - ``next-12``, elapsed (min:s)
   * - 0
     - 35,272
     - 35,874
     - 35:04
   * - 1
     - 3,863
     - 3,798
     - 44:10
   * - 2
     - 1,966
     - not reached
     -

The first sweep's violations by type and layer:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    615      0    426      0     74      0     67      0
   EOL                  0   1794      0    244      0    309      0     28      0      2      0      1
   Metal Spacing        7    715      0    917      0   1326      0    247      0     45      0     22
   Recheck             17   5259      0   3462      0   1407      0    403      0     45      0      8
   Short                0   2266     74    753     27   1247     78    231      7    143      4     48
   eolKeepOut           0  10998      0    816      0   1546      0    157      0     36      0      3

The sweeps ran at a peak of 42.9 GB. The run was stopped during the third sweep, so ``9_1_route.odb`` was not written and the route steps, the repair on the extracted route and the final stage did not run. The first two sweeps left about as many violations as those of ``next-10``, which the route steps took to zero.

Not run: the third sweep, the route steps, the repair stage and its reroute, final, the kit-update ECO, sign-off of both configurations and the project's own layout checks.
