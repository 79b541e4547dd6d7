Seventh pass: the route of next-6 again, and its third iteration timed
======================================================================

Run ``next-6`` (RTL of commit 75eae6f, flow of commit 6db5fc2) kept its build folder, so its global-route database was routed again from the start, alone, at twelve threads (``make route THREADS=12 ROUTE_KEEP_VIOLATIONS=1``). A route cannot be resumed from a saved iteration (runs/fifth_pass.rst, section Resuming a route), so this route had to pass the same iterations as the first one before it could add anything.

The route repeats
-----------------

The first iteration ended exactly as in the first route, and the second passed the same counts at every tenth of the die (25,865, 19,202, 18,490 and 9,961 violations at 30%, 50%, 60% and 80%), so the router repeats at a fixed thread count:

.. list-table::
   :header-rows: 1

   * - iteration
     - first route (runs/sixth_pass.rst)
     - this route
   * - 0
     - 34,760 in 52:57
     - 34,760 in 1:06:26
   * - 1
     - 3,737 in 1:12:10
     - 9,961 at 90% after 1:19:11, stopped

The route ran slower by a quarter. For most of its first iteration the own checks below ran beside it on one to three cores, and the second iteration ran slower on a machine with nothing else on it as well (60% at 53:39 against 44:39). Because the second iteration was heading for the first route's figures, and the third iteration's database of the first route (``drt_iter2.odb``, 1,999 violations) is therefore what this route would give at that point, the route was stopped during its second iteration. The time went to extracting and timing that database instead. At the first route's pace three iterations take 2 h 47 min, and at this route's pace 3 h 20 min.

The route's third iteration, finished
-------------------------------------

``drt_iter2.odb`` was copied as ``9_route.odb`` into a build folder of its own with the other stage databases of ``next-6``, and the flow's own last stage ran on it (``make final THREADS=8 -o build/cullera_pb/9_route.odb``, fill, extraction, timing in each mode and the GDS, 15 minutes). ``-o`` keeps make from routing again. The figures below therefore describe a route that still has 1,999 router violations (1,058 on M2, 164 shorts), and no signal net is open (the sign-off routing check below)::

   func, extracted
   slow  setup WNS    -57.3  TNS     -731.6  hold WNS    -8.4  TNS    -646.6
   fast  setup WNS    105.2  TNS        0.0  hold WNS    -8.0  TNS    -192.2

``signoff run signoff/cullera_pb.toml --only`` then ran the timing, power and drop, layout, DRC and LVS checks, each group in its own output folder (``snap-timing``, ``snap-ir``, ``snap-routing``, ``snap-drc``, ``snap-lvs``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: ``func`` setup -57.3 ps at SS (68 of 41,638 endpoints, 0.71 ns in all, the enable of the edit clock gate, then ``u_ttl_csum.checksum[10]`` at -40.3 ps and the lane address registers); output setup -19.4 ps at SS (``scan_out[6]`` in ``func``, 2 endpoints); hold at SS -8.4 ps (199 endpoints, 0.65 ns, template SRAM read data into the merge slots), at FF -8.0 ps (85 endpoints, 0.19 ns, ``rewrite_first`` of the lanes) and at TT -3.7 ps (2 endpoints), the same in ``shift``
   * - electrical
     - open: 5 pins over the slew limit at SS in each mode, worst 329.5 ps against 320 ps
   * - corners, parasitics
     - pass
   * - power
     - pass: 149.5 mW at the workload, of it an estimated 93.9 mW in the SRAMs, 19.9 mW clock, 14.6 mW registers and 21.1 mW combinational logic
   * - ir
     - pass: 1.14% (7.17 mV) on VDD at a link SRAM and 1.56% (9.83 mV) on VSS, against 2%; the check failed only on the pending row that no longer had a miss under it
   * - placement, grid, macros
     - pass
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - clocks
     - open: clock-pin slew at TT over 60 ps on 17 of 19,136 pins, worst 211.6 ps in the template merge slots (``g_slot[1].data[245]``); the other 14 items pass
   * - routing
     - open: 1,552 markers in 20 rule items (M2 end-of-line keep-out 636, M2 end-of-line spacing 150, M3 spacing 146, M4 end-of-line keep-out 151) and 145 shorts; no net open, none outside the die and none above M7 (3 of 24 items pass)
   * - drc
     - open: 7 rule items that stock blocks do not break, 106 markers on the 150 of the die's 748 windows that the deck ran (M4.S.2 46, V4.S 23, M4.S.1 22, M4.AUX.3 8, V5.S 3, M5.S.2 2, V6.S 2); the check's hint places the two V6 markers in the grid's via arrays, but the database has signal vias there (two VIA67 of one packet-queue clock net 64 nm apart, and VIA67s of two template read-data nets), so they are the router's as well
   * - lvs
     - open: 75 shorts traced in the GDS, VDD and VSS to signal nets among them; the other 6 items pass
   * - sdc, constrained, exceptions
     - pass

Against the global route of ``next-6`` (-52.6 ps, 0.33 ns, hold at FF +1.5 ps), the extracted route loses 5 ps of setup, and hold turns negative at both corners. Every hold miss is within 8.4 ps and every setup miss but the clock gate's enable within 41 ps, so they are for a repair on the routed database, with an incremental route of the changed nets, once the route is clean. The drop check is the first on a routed database with the current grid, and it meets the limit with 0.44% to spare on VSS. Its figures rest on the SRAM power estimates.

What-if timing and the ECO on this database
-------------------------------------------

``make what-if`` timed the extracted database again under the updated layer RC and extraction rules::

                  WNS (ps)       TNS (ps)    failing
   original          -57.3         -731.5         70
   updated           -98.1       -11865.9        496
   change            -40.8       -11134.4        426

The ECO then ran to its repaired and globally routed database (``make build/cullera_pb/eco/8_repair.odb THREADS=3``, with ``-o`` on the final database) and ``make eco-share eco-banned`` counted it. The 420 banned instances (0.38% of 110,493 standard cells) went to the LVT cell of the same name. After the swap, ``func`` read -116.3 ps and 19.2 ns at SS under the updated RC, with hold -18.8 ps, and after repair -86.5 ps and 2.66 ns, with hold +5.1 ps at SS and +5.0 ps at FF in both modes. The share:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - share of 110,493
   * - added
     - 857
     - 0.78%
   * - resized
     - 782
     - 0.71%
   * - removed, moved
     - 0
     - 0.00%
   * - changed
     - 1,639
     - 1.48%

No SRAM moved and no banned instance is left. 1,342 nets lost their wires for the incremental route. The ECO's detailed route was not started, because it would run on a route with 1,999 violations, which took up the whole design in the trial on ``next-2`` (runs/eco_trial.rst). The ECO's repair is not at zero setup under the updated RC, so its figure after a detailed route must be read before it counts.

Own checks on the global-route database
---------------------------------------

Beside the route's first iteration, the project's own checks ran on ``next-6``'s global-route database and on the RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift_sim.py`` on the netlist written from the global-route database
     - pass: 16 chains of 1,195 or 1,196 flops, 257 or 258 bits checked in each, 0 wrong, 1,452 cycles (416 s)
   * - ``scripts/four_state_sim.py`` on the RTL and on the same netlist
     - pass on both: no control output X or Z in 60 samples after reset
   * - ``scripts/invariants.sh``
     - pass: 10 runs, none failed

On the final database of the third router iteration, ``scripts/check_layout.py`` passed (SLVT 1.24%, 420 cells banned by the kit update or 0.38%, 1,242 south and 120 north pins in the recorded order, 54.3% starting utilisation) and so did ``scripts/check_chains.py``. ``scripts/scan_shift_sim.py`` on the netlist written from that final database passed as well (16 chains, 0 wrong bits, 1,452 cycles).

Buffers along long clock branches, at global route
--------------------------------------------------

The trial tree with a buffer at least every 60 um (runs/sixth_pass.rst) had its global route at six threads beside the checks above:

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - ``next-6``
     - trial
   * - ``func`` setup at SS, WNS (ps) and TNS (ns)
     - -52.6, -0.33
     - -62.9, -0.29
   * - ``func`` hold at SS and FF (ps)
     - 8.1, 1.5
     - -8.6, 3.7
   * - ``shift`` hold at SS and FF (ps)
     - 8.1, -3.6
     - 5.0, 5.0
   * - hold cells, tree stage and global route
     - 8,543 and 1,097
     - 7,253 and 1,552
   * - wire (mm)
     - 1,686
     - 1,671

The trial saves 835 hold cells in all and clears the ``shift`` hold miss, but its worst setup is 10 ps worse and ``func`` hold at SS turns negative (-8.6 ps, 17.3 ps in all) after repair. It is not taken into the flow. Its gain in cells is under a tenth of the hold cells, so it would not change the route's time either.

What limits the route
---------------------

The router's time goes to the first two iterations, which each sweep the whole die: 53 and 72 minutes at twelve threads on a quiet machine. Its memory rises during the first iteration from 2.7 GB after track assignment to 37 GB at its end and peaks at 42.3 GB in the second, while the database that it writes is 0.19 GB, so the machine's 48 GB hold one route and nothing heavy beside it. The memory is the router's own data and not allocator waste: started again with ``MALLOC_ARENA_MAX=2``, which caps glibc's per-thread heaps, the first iteration held 15.8 GB at its 10% mark and 24.8 GB at 20%, against 15.7 GB and 24.7 GB without the cap, while pin access took 2:38 instead of 0:20, and the trial was stopped there. After the first iteration 99% of the violations lie in the logic south of the data SRAMs, and M2 end-of-line keep-out leads every iteration (10,932 of 34,760 after the first, 636 of 1,999 after the third). This route takes about three hours to reach 1,999 violations, and at the pace of its third iteration, with the count about halving in each 40-minute iteration, zero is several hours further, with nothing else able to run on the machine in that time. The route therefore has to do less work in its first two iterations before it can finish: fewer violations after the first iteration from a less crowded M2 in the south logic (cell padding or placement density there), and fewer cells, of which the hold buffers are the largest group (9,813 at global route).

A partition of the block would change this. Four lane partitions, each with its lane's four data SRAMs, registers, read muxes and write steering, would each hold about a tenth of the synthesised cells (35,008 of 89,855 for the four, by the specification's Sizes table) and route at their own level with a fraction of the memory, two or more side by side. The top level would still route the other 60%, the rewrite unit, packet queue, allocator and read engine with the link and template SRAMs, and the wires between the partitions, so its route would shrink by about 40% and not by a factor. The outline, the SRAMs and the pins would stay where they are, while the timing budgets at the partition boundaries would have to be derived and the flat sign-off extended to a hierarchical one.

Not run
-------

The route is not finished, so routing, DRC, LVS and the whole ``signoff run`` were not judged on a clean database. The ECO's detailed route, fill, extraction, views and sign-off were not run. The buffer-distance change is not in the flow.
