Eighth pass: the route of next-6 carried on to zero violations
==============================================================

Run ``next-6`` (RTL of commit 75eae6f, flow of commit 6db5fc2) had stopped after three router iterations with 1,999 violations, and its third iteration's database (``drt_iter2.odb``) had been saved (runs/sixth_pass.rst). This pass carried that database on to a clean route, and then ran the flow's final stage and the sign-off layout and timing checks on it. The flow of commit 3ad607c routes in the same two parts.

Routing in steps
----------------

The router's source shows how it treats a database that already has wires. A net whose wires are read from the database is marked as routed, and if any net is so marked, the router's first three iterations run in its incremental ripup mode, in which a routed net is kept and only nets without wires are routed. Those three iterations still visit every region of the die, each about as long as a real first iteration. That is what the fifth pass saw, and read as a route starting over (runs/fifth_pass.rst, section Resuming a route). A start from ``drt_iter2.odb`` with the stock command showed it again: 10% of the first iteration after 6:01 at 21.8 GB, as in the fifth pass. It was stopped there, because three such sweeps would take about three hours before any marker was worked on.

``detailed_route -single_step_dr`` and ``drt::step_dr`` run the router's iterations one at a time, with the arguments of each. ``flow/route_steps.tcl`` runs one sweep in the incremental mode, which routes the nets without wires and finds the markers, and then the router's own schedule from its fourth iteration on (iterations 3 to 37 of its table), stopping at zero violations. It ran alone at twelve threads on ``drt_iter2.odb`` (the same script with a deadline, outside the flow):

.. list-table::
   :header-rows: 1

   * - step
     - violations at its end
     - elapsed
     - peak memory (GB)
   * - incremental sweep
     - 2,353
     - 52:15
     - 42.7
   * - router iteration 3 (marked regions, size 7, offset 0)
     - 40
     - 52:28
     - 43.9
   * - router iteration 4 (offset -1)
     - 2
     - 2:36
     - 43.9
   * - router iteration 5 (offset -2)
     - 0
     - 0:17
     - 43.9

The sweep found 2,353 markers where the third iteration had ended with 1,999, because it checks every region afresh, with 203 M1 spacing markers and 499 more M2 spacing markers than that iteration's own count::

   [INFO DRT-0199]   Number of violations = 2353.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     69      0     51      0      4      0      2      0
   EOL                  0    150     19      0     37      0      2      0      0      0      0
   Metal Spacing      203    535    166      0     74      0     14      0      5      0      1
   Short                0     52     82      0     24      0      1      0      0      0      0
   eolKeepOut           0    636     63      0    151      0     12      0      0      0      0
   [INFO DRT-0267] cpu time = 09:48:36, elapsed time = 00:52:15, memory = 40878.30 (MB), peak = 43723.41 (MB)

Above a threshold of markers the router still works on the whole die, so the first step took as long as the sweep. It removed all but 40, and the next two steps worked on the marked tiles only (``Start 2nd guides tiles iteration``), in minutes::

   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0267] cpu time = 09:51:43, elapsed time = 00:52:28, memory = 41020.86 (MB), peak = 44928.95 (MB)
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   resume: end, markers 0

From the global-route database the route therefore took three sweeps of 53, 72 and 41 minutes in the first route and 1 h 48 min here, about 4 h 35 min in all, at a peak of 44.9 GB. The two parts can run in different sessions. The flow now runs them as two stages: ``detail_route.tcl`` runs the router's three sweeps (``DRT_END_ITERATION`` = 2) and writes ``9_1_route.odb``, and ``route_steps.tcl`` carries that database on to ``9_route.odb``. The kit-update ECO routes its cleared nets with the same script, whose sweep keeps every net that still has wires. The route of this pass was made by that sequence, with the first part taken from the saved iteration of the first route of ``next-6``, and not by one uninterrupted ``make route``.

The final stage on the clean route
----------------------------------

The clean route went into a build folder of its own beside the other stage databases of ``next-6`` (``9_1_route.odb`` being the saved third iteration), and the flow's final stage ran on it (``make -o build/cullera_pb/9_route.odb final THREADS=8``, 15 minutes). Against the unfinished route of the seventh pass, setup is the same to 0.2 ps and hold changes by under 0.5 ps::

   func, extracted
   slow  setup WNS    -57.5  TNS     -701.4  hold WNS    -7.9  TNS    -502.5
   fast  setup WNS    103.1  TNS        0.0  hold WNS    -8.1  TNS    -164.4

``signoff run signoff/cullera_pb.toml --only`` then judged that database in five groups side by side, each with its own output folder (``r8-timing``, ``r8-routing``, ``r8-drc``, ``r8-lvs``, ``r8-ir``). The routing, DRC and LVS checks failed only on their pending rows, which had no miss left under them and were removed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - pass: 5 of 6 items, the sixth being the pending row (``nothing fails under the pending row cullera_pb:routing: remove the row``); 1,456,800 um of wire
   * - drc
     - pass: no rule class beyond a stock block's on the 150 of the die's 748 windows that the deck sampled; 118,019 markers lie in 18 rules that stock blocks break too and are not judged
   * - lvs
     - pass: no short and no open (the GDS's metal and vias traced to the cells' pins; the kit has no LVS deck)
   * - placement, grid, macros
     - pass
   * - power, ir
     - pass: 149.5 mW at the workload, of it an estimated 93.9 mW in the SRAMs; drop 1.14% (7.17 mV) on VDD at a link SRAM and 1.56% (9.83 mV) on VSS, against 2%
   * - slack
     - open: ``func`` setup -57.5 ps at SS (64 of 41,638 endpoints, 0.68 ns in all), output setup -21.4 ps (``scan_out[6]``), hold -7.9 ps at SS (172 endpoints, 0.50 ns, template SRAM read data into the merge slots), -8.1 ps at FF (76 endpoints, ``rewrite_first`` of the lanes), -3.8 ps at TT (2 endpoints), the same in ``shift``
   * - electrical
     - open: 5 pins over the slew limit at SS in each mode, worst 329.5 ps against 320 ps
   * - clocks
     - open: clock-pin slew at TT 211.1 ps against 60 ps on 17 of 19,136 pins (template merge slots behind their clock gate); 14 of 16 items pass
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - antenna
     - not applicable (the kit has no antenna rules)

The worst setup path is the one that the seventh pass found. The edit clock gate's enable is launched from ``u_rewrite.result_tag[0]``, whose clock arrives at 668.9 ps behind the gated ``first_clk``, and is captured at the gate, whose clock arrives at 329.0 ps, so the path has 340 ps less than a cycle before its 640 ps of logic::

   0.6689 ^ u_rewrite.result_tag[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1.3090 ^ u_rewrite.u_datapath.u_edit_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   1.3290 ^ u_rewrite.u_datapath.u_edit_clock_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
   -0.0575   slack (VIOLATED)

The other misses are within 41 ps of setup and 8.1 ps of hold. They are for a repair stage on the routed database, which routes its changed nets with the same route steps, and the clock gate's enable for a change to that path or useful skew at the gate.

Own checks on the clean route
-----------------------------

On the final database: ``scripts/check_layout.py`` passes its five items (utilisation 54.3% at the floorplan, SLVT 1.24%, cells banned by the kit update 420 or 0.38%, 1,242 south and 120 north pins in the recorded order), ``scripts/check_chains.py`` passes (16 chains of 1,195 or 1,196 flops, 19,131 scan flops), and the scan shift simulation passes through every chain (1,452 cycles, 0 wrong bits). The what-if timing under the updated RC reads::

                  WNS (ps)       TNS (ps)    failing
   original          -57.5         -701.3         66
   updated           -98.4       -11972.8        502

The four-state simulation passes on the RTL and on the netlist of the views below (60 samples after reset, no control output unknown), and the bench under the specification's invariants passes (``make invariants``, 0 of its runs failed). The invariants were not run on this database. ``.ci/run`` passed in a clean clone with an empty HOME at commit 3ad607c in 22 minutes 38 seconds, at the lowest priority beside the sign-off runs, and at commit 40234f0, with the new scan stitch, in 18 minutes 16 seconds.

The ECO on the clean route
--------------------------

``make build/cullera_pb/eco/8_repair.odb THREADS=3``, with ``-o`` on the final database, swapped the 420 banned instances to their LVT twins and repaired timing under the updated RC::

   func, after the swap
   slow  setup WNS   -117.6  TNS   -19388.6  hold WNS   -17.7  TNS   -3913.6
   func, after repair
   slow  setup WNS    -88.3  TNS    -2690.5  hold WNS     5.1  TNS       0.0
   fast  setup WNS    127.2  TNS        0.0  hold WNS     5.0  TNS       0.0
   wires cleared for rerouting: 1470 nets

``make eco-share eco-banned`` on that database: 876 cells added, 943 resized, none removed or moved, 1,819 changed, 1.65% of 110,493 (PASS against 15%); no SRAM added, removed or moved; no banned instance left (PASS).

Its detailed route then ran alone at twelve threads with the flow's route steps (``make build/cullera_pb/eco/10_final.odb THREADS=12`` with ``-o`` on the databases before it and a deadline). Its incremental sweep kept the closed route's wires and routed the 1,470 cleared nets, but left 12,398 violations, 5,346 of them shorts on M2 to M6, against 2,353 markers in the closed route's own sweep::

   [INFO DRT-0199]   Number of violations = 12398.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    449      0    330      0    125      0     87      0
   EOL                  0    167      0    157      0    231      0     28      0     61      0      1
   Metal Spacing       74    587      0    236      0    238      0     28      0     61      0      1
   Recheck              0    367      0    248      0    274      0    116      0     46      0      3
   Short                0   1375     56   1177     13   1632     51    300     14    699      6     23
   eolKeepOut           0   1131      0    634      0   1027      0    126      0    216      0      3
   [INFO DRT-0267] cpu time = 11:07:57, elapsed time = 01:00:09, memory = 39854.74 (MB), peak = 43444.36 (MB)

The first step on the whole die was at 10,498 after 30% (22:33) and heading for about 75 minutes, past the time left in the session, so the route was stopped there and no routed ECO database was written. The cause of the count was not read from the markers. A likely one is that the ECO's 876 new cells and its resized cells are legalised between cells whose wires the route keeps, so the new pins and their wires meet kept wires that no sweep may move. Clearing the kept wires near every moved or added cell as well would let the sweep route them together.

Netlist checks on the clean route
---------------------------------

``signoff run --only gatesim,size,equiv,rtl,structure,crossings`` on the final database: size, structure and equivalence pass (equivalence compared with ``scan_en`` and ``test_mode`` at 0, the scan outputs left out). Crossings fails on one item, which no earlier run had shown::

   FAIL  crossings    8 of 9 items passed, 154 s
           fail synchroniser/flags: u_core_reset_sync.second_stage to u_apb.u_core_reset_sync.first_stage: stage 1 of 2
           (u_apb.u_core_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds
           scan_lockup_5_0, u_apb.core_reset_synced

The apb_clk flops head chain 5 and pass to the clk flops through the lockup latch ``scan_lockup_5_0``, and the stitch swept the apb_clk segment so that the synchroniser's first stage came last, where its output also drives the latch's data pin. A scan flop's scan input is not a load in ``func`` with ``scan_en`` at 0, but the latch's data pin is. ``flow/scan_stitch.py`` now swaps a first stage at the end of that segment with the nearest earlier flop that is not one. Run on ``next-6``'s global placement, the former script hangs the latch on ``u_apb.u_core_reset_sync.first_stage`` and the new one on ``u_apb.core_reset_synced``. The change takes effect from the next placement, so the row stays open until a run built with it is checked. The gate-level simulation passes (24 of 24 items, on the synthesised and the final netlists). The RTL check of that run (``rtl``) had not ended after 41 minutes and was stopped at the end of the session, so it has no result here.

Not run
-------

No repair stage on the routed database exists, so the setup and hold misses above stand. No routed ECO database exists, so the ECO's sign-off and ``make views`` were not run. ``make closed-views`` wrote the closed database's views instead (netlist, abstract LEF, Liberty at SS and at FF each in its own session, the ``func`` SDC, the SPEF and the GDS, 5 minutes), each view with 1,364 pins. The extraction rules are one set for both corners, so one SPEF serves both, and the ``shift`` mode's constraints are the source file ``constraints/cullera_pb_shift.sdc``, not a written view. The two-stage route of the flow has not run end to end from a global-route database in one ``make``.
