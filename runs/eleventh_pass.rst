Eleventh pass: the repair stage's reroute, and the ECO's route
===============================================================

The tenth pass stopped the repair stage's reroute of run ``next-9`` and finished the clean route without the repair. Its log, read again before this pass overwrote it, shows that the route was stopped in its second step, at 80% of the die with 1,125 violations left, and not after the first step as the tenth record states. This pass ran the same stage on the same database to the end, finished it, signed it off, and ran the kit-update ECO on it. The RTL and the flow are those of commit e13f8a7, and the build folder kept every database of the tenth pass.

The reroute converges
---------------------

``make build/cullera_pb/9_route.odb THREADS=12`` started from ``9_3_repair.odb`` alone on the machine. The sweep keeps every wire of the unchanged nets and routes the 1,143 cleared ones. Its markers lie where the new and resized cells sit between wires that it may not move. The router's own steps may move those wires, and they cleared the markers in 38 minutes::

   route steps: sweep left 7744 violations
   route steps: step 1 (7  0 8 1 1 2 0.95 0) left 4152 violations in 1558 s
   route steps: step 2 (7 -1 8 1 1 2 0.95 0) left 25 violations in 538 s
   route steps: step 3 (7 -2 8 1 1 2 0.95 0) left 1 violations in 394 s
   route steps: step 4 (7 -3 8 1 1 2 0.95 0) left 0 violations in 14 s
   route steps: step 5 (7 -4 8 1 1 2 0.95 0) left 0 violations in 15 s

.. list-table::
   :header-rows: 1

   * - step
     - violations at its end
     - elapsed (min)
     - peak memory (GB)
   * - sweep
     - 7,744
     - 21.0
     - 42.7
   * - 1
     - 4,152
     - 26.0
     - 43.7
   * - 2
     - 25
     - 9.0
     - 43.7
   * - 3 to 5
     - 1, 1, 0
     - 7.1
     - 46.1

The whole stage took an hour. The peak of 46.1 GB in the third step is within 1 GB of the machine's memory, so nothing may run beside a route.

The hold buffer count of the tenth record is explained by the database. The repair stage added 1,129 cells: 1,114 hold buffers (1,086 ``HB4xp67``, 28 ``BUFx2``), 13 slew buffers and 2 setup buffers, and it resized 69 cells. Its log's ``RSZ-0032`` lines give 22 and 82 hold buffers, while its hold repair tables report 28 resized gates and 1,137 endpoints with hold violations at the start. Why the message counts fewer buffers than the database holds was not traced further.

The repaired database, finished and signed off
----------------------------------------------

``make build/cullera_pb/cullera_pb.gds THREADS=12`` (fill, extraction and final timing in each mode, 8 minutes)::

   func, extracted
   slow  setup WNS    -73.6  TNS     -258.0  hold WNS   -10.4  TNS     -35.0
   fast  setup WNS    132.3  TNS        0.0  hold WNS    -6.9  TNS     -37.6
   shift, extracted
   slow  setup WNS    216.5  TNS        0.0  hold WNS   -10.4  TNS     -35.0
   fast  setup WNS    523.1  TNS        0.0  hold WNS    -6.9  TNS     -37.6

The sign-off command ran in groups on ``10_final.odb``, each with its own ``--out``, beside the ECO's extraction and repair at four threads.

.. list-table::
   :header-rows: 1

   * - check
     - clean route, no repair (tenth pass)
     - route with the repair stage (this pass)
   * - slack, setup at SS
     - -98.1 ps, 78 endpoints, 0.94 ns
     - -73.6 ps, 36 endpoints, 0.27 ns
   * - slack, hold at SS
     - -19.1 ps, 335 endpoints, 2.1 ns
     - -10.4 ps, 7 endpoints, 0.035 ns
   * - slack, hold at FF
     - -13.6 ps, 212 endpoints
     - -6.9 ps, 9 endpoints, 0.038 ns
   * - slack, hold at TT
     - -5.8 ps, 2 endpoints
     - met
   * - electrical, slew at SS
     - 37 pins, worst 347.1 ps
     - 46 pins, worst 410.2 ps
   * - electrical, slew at TT and FF
     - 26 and 40 pins
     - 5 and 28 pins, worst 338.5 ps
   * - clocks, clock-pin slew at TT
     - 220.8 ps on 13 pins
     - 222.3 ps on 13 pins
   * - ir, VSS
     - 2.0078%
     - 2.0075% (12.6 mV) at ``clkbuf_macro_3_1``, 147.1 mW
   * - routing, drc, lvs
     - pass
     - pass (DRC on 150 of 748 windows, 119,581 markers in 18 stock rules)
   * - placement, grid, macros, power, size, structure, equiv, crossings, gatesim, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass (gate-level simulation 24 of 24)
   * - antenna
     - not run
     - not applicable to the kit, by the command
   * - cells, area
     - 110,021, 15,309 um2
     - 111,150, 15,426 um2

The own scripts on this database: ``check_layout`` passes (SLVT 1,273 cells, 1.15%; 456 cells banned by the kit update, 0.41%; 1,242 south and 120 north pins in the recorded order), ``check_chains`` passes, and the scan shift simulation passes (16 chains of 1,196 or 1,197, 1,453 cycles, no wrong bit).

The repair stage read -18.0 ps with the changed nets estimated from placement. On their routes the worst endpoint is a template merge head register, fed from the alignment's ``fine_length[2]`` through a slew buffer that the stage added (``wire51188``, ``BUFx16f``) into an ``OA21x2`` whose output rises in 187 ps::

   u_rewrite.u_datapath.u_template_merge.head[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1560.26 1633.90  -73.64 (VIOLATED)
   g_lane[1].u_lane.u_read_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1322.46 1341.08  -18.62 (VIOLATED)
   g_lane[0].u_lane.u_read_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1311.48 1329.65  -18.18 (VIOLATED)
   u_rewrite.u_datapath.u_template_merge.head[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1556.89 1574.66  -17.77 (VIOLATED)

The worst slew pins at SS are new hold buffers into the template merge slots (``hold51956/Y``, 408.5 ps), because the stage repairs slew before it adds hold buffers, and nothing checks the nets of those buffers before they are routed. Two causes are therefore in the stage's own order. Slew must be repaired once more after the hold repair, and the changed nets can only be judged on their routes, so a second repair on the rerouted database, which changes far fewer nets, is the next step. The lanes' read clock gate enables (-18.6 ps, ``rd_ready`` from its pin) remain an RTL matter, as in the tenth pass. The clock-pin slew and the VSS drop are unchanged, because the stage changes neither the tree nor the grid.

The kit update's what-if timing (``make what-if``) on this database, setup at SS in ``func``::

                  WNS (ps)       TNS (ps)    failing
   original          -73.6         -848.8         70
   updated          -147.1       -10272.8        491
   change            -73.5        -9424.0        421

The clean route without the repair stage lost 16.9 ps in the same script. The worst path here runs through the long wires around ``wire51188``, which the added capacitance on M4 to M7 slows most.

``make invariants`` passes (0 of 12 runs fail). The sign-off command's RTL check (``--only rtl``) passes on the final netlist, 6 of 6 items in 35 minutes, compared with ``scan_en`` and ``test_mode`` low and without the ``scan_out`` outputs. ``make closed-views`` wrote the views of this database, and the four-state simulation passes on the RTL but fails on that netlist::

   X/Z  scan_out[0] first at 27.75 ns
   final values: apb_pready=0 apb_pslverr=0 irq=0 scan_out=1001111111111111
   FOUR_STATE FAIL: 1 of 26 outputs X or Z in 1 of 60 samples

Chain 0 now ends on ``status_acknowledge``, a flop whose synchronous reset overrides its enable, as the stitch requires. After the reset, though, it holds its value while the synchronised status request is high, so an unknown request makes it unknown. By the RTL, the request is unknown until the APB side's registered reset reaches its flop, which the bench's reset of 20 ``clk`` cycles (two ``apb_clk`` periods) may not cover. This was not traced in the waveform. The chain end is chosen by the flow's stitch, so the fix belongs there (a chain end whose value after reset depends on no other domain), and the miss stands in ``signoff/pending`` under ``four_state``.

Not run
-------

``make signoff`` has not run end to end. The ECO's sign-off beyond its routing check, ``make views`` and the release run were not reached.

The kit-update ECO on the repaired database
-------------------------------------------

``make build/cullera_pb/eco/8_repair.odb THREADS=4`` ran the ECO's extraction with the updated rules, the swap and the repair on the new final database, beside the sign-off groups::

   banned instances swapped: 456
   func, after the swap
   slow  setup WNS   -147.1  TNS   -15506.3  hold WNS   -22.7  TNS    -400.3
   fast  setup WNS    105.4  TNS        0.0  hold WNS   -14.2  TNS    -208.4
   func, after repair
   slow  setup WNS    -45.0  TNS     -321.6  hold WNS     5.1  TNS       0.0
   fast  setup WNS    147.4  TNS        0.0  hold WNS     5.0  TNS       0.0
   shift, after its hold repair
   slow  hold WNS     5.1  TNS       0.0
   fast  hold WNS     5.0  TNS       0.0
   wires cleared for rerouting: 1063 nets

``eco/eco_share.py`` counts 1,364 changed standard cells against the closed database's 111,150 (497 added, 867 resized, none removed or moved, 1.23% against 15%), and no SRAM added, removed or moved. ``eco/eco_banned.py`` finds no banned instance. Both counts are of the repaired database before its detailed route.

The ECO's route first did not finish. The router stopped with DRT-1231 five times, each time on a scan flop's SE or SI pin whose net the ECO had not changed and that still had its wires:

.. list-table::
   :header-rows: 1

   * - attempt
     - where it stopped
   * - flow's steps, workers of seven tiles
     - sweep at 30%, ``g_lane[0].u_lane.g_bank[0].stored[73]`` SE
   * - sweep offset by two tiles
     - aborted at once in ``initDR_mergeBoundaryPin`` (an index outside its vector), since the first worker then starts outside the die
   * - sweep of eight tiles
     - sweep at 30%, ``g_link[3].u_link.pending_index[6]`` SI
   * - sweep of nine tiles, steps of seven
     - sweep passed (8,538 violations, 17 minutes); first step at 40%, ``stored[73]`` SE again
   * - the same, with the step run again one tile further on
     - that step at 40%, ``u_rewrite.u_datapath.u_template_merge.head[330]`` SE

The router's message is raised when a worker takes a net's pin, but none of the pin's access points lies inside the worker. A worker edge of seven tiles (x = 27.93 um) crosses the SE pin of ``stored[73]``, whose access point (1.215 um from the cell's origin, x = 28.92 um) lies in the next worker. ``pin_access`` on the ECO's database gives every pin of a routed net the access point that the closed route stored, so the points did not move. Why a worker takes these unchanged nets on the ECO's database, and did not in the repair stage's reroute, was not found. ``eco/eco_route.tcl`` now runs the flow's route steps with workers of nine tiles and one retry after DRT-1231. With it the ECO's route reached zero violations in 46 minutes at twelve threads, with no DRT-1231 and no retry, at a peak of 37.0 GB (``make build/cullera_pb/eco/9_route.odb THREADS=12``)::

   route steps: sweep left 8538 violations
   route steps: step 1 (7  0 8 1 1 2 0.95 0) left 4533 violations in 1285 s
   route steps: step 2 (7 -1 8 1 1 2 0.95 0) left 27 violations in 494 s
   route steps: step 3 (7 -2 8 1 1 2 0.95 0) left 0 violations in 49 s

The log prints the flow's size of seven, while the router ran each step with nine. The sweep took 15.3 minutes, the steps 21.4, 8.2 and 0.8.

The flow's fill, extraction with the updated rules and final timing (``make build/cullera_pb/eco/cullera_pb.gds``) then read, on the updated kit::

   func, extracted
   slow  setup WNS   -120.2  TNS    -4773.7  hold WNS   -14.7  TNS    -146.0
   fast  setup WNS    141.8  TNS        0.0  hold WNS     1.1  TNS       0.0
   shift, extracted
   slow  setup WNS    174.3  TNS        0.0  hold WNS   -14.7  TNS    -146.0
   fast  setup WNS    492.8  TNS        0.0  hold WNS     1.1  TNS       0.0

The repair had judged its changed nets from placement (-45.0 ps). On their routes the worst endpoint is again the template merge head (``head[25]``, -120.2 ps), then the alignment's ``fine_head[53]`` (-82.1 ps). On the routed ECO database ``eco/eco_share.py`` counts the same 1,364 changed cells (1.23%) and ``eco/eco_banned.py`` no banned instance. Its layout picture is runs/layout_eco_10_final.png (``make runs/layout_eco_10_final.png``). Of the ECO's sign-off, only the routing check ran in this pass, and it passes (5 of 5 items, 887 s); DRC, LVS, timing, IR, frozen, ``make views`` and the release run were not run.
