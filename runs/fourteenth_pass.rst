Fourteenth pass: run next-10 routed, repaired and finished
==========================================================

Run ``next-10`` (RTL of commit e75c7ee) continued from its global-route database of the thirteenth pass, whose setup was met there. This pass routed it to zero violations, ran the repair stage and its reroute twice (the second time after a fault of the stage's shift session was found and mended), and finished it. The finished database misses setup by 42.6 ps at SS on the template's write-data crossing and meets hold in both modes. The kit-update ECO and the whole sign-off were not run on it.

Detailed route
--------------

``make route THREADS=12`` ran alone on the machine. The router's three sweeps (``9_1_route.odb``) took 78 minutes and the route steps (``9_2_route.odb``) 49 minutes, at a peak of 43.0 GB:

.. list-table::
   :header-rows: 1

   * - step
     - violations at its end
     - elapsed (min:s)
   * - sweep 0
     - 35,272
     - 26:00
   * - sweep 1
     - 3,863
     - 33:34
   * - sweep 2
     - 1,966
     - 17:56
   * - route steps: sweep of the kept wires
     - 2,309
     - 
   * - step 1
     - 30
     - 21:19
   * - steps 2, 3 and 4
     - 8, 8 and 0
     - 1:21, 0:39 and 4:06

Run ``next-9`` had 33,279 violations after its first sweep and 2,011 after the route steps' sweep, and reached zero in the same number of steps (tenth pass).

The repair stage's shift session
--------------------------------

The repair stage reads the extracted clean route and repairs ``func`` first. Its figures were the same in both of its runs::

   func, extracted, changed nets estimated from placement
   slow  setup WNS    -53.9  TNS     -410.0  hold WNS   -11.5  TNS    -555.4
   fast  setup WNS    130.7  TNS        0.0  hold WNS    -9.5  TNS    -178.2
   func, after repair
   slow  setup WNS      0.3  TNS        0.0  hold WNS     4.9  TNS       0.0
   fast  setup WNS    130.7  TNS        0.0  hold WNS     5.0  TNS       0.0

Commit 1fe39cc added a setup repair in ``shift`` to the stage, for the -1.4 ps that the tree stage had left on ``apb_rst_n`` to ``apb_pready`` (thirteenth pass). Its first run then read::

   shift, after its repair
   slow  setup WNS  -4056.4  TNS  -127843.9  hold WNS     5.0  TNS       0.0
   fast  setup WNS  -3667.5  TNS  -111599.6  hold WNS     5.0  TNS       0.0

The stage reads the shift constraints into the session that holds the functional ones, and OpenSTA keeps the functional exceptions. The ``set_max_delay 1000`` from the reset pins then applied in test mode, where both resets reach ports and registers past their synchronisers, and 63 ports and registers that a reset gates read about -4 ns against a required time of -1,000 ps (``hd_valid``, ``apb_pready``, ``cmd_ready``). Repair resized 470 cells and added 39 for these false misses before it gave up. The functional ``set_false_path -hold`` between the clocks stayed as well, so the shift hold repair did not see the crossings, which are timed in ``shift`` because both clocks come from the tester with the same edges. The finished database of that run showed it::

   shift, extracted
   slow  setup WNS    407.8  TNS        0.0  hold WNS     3.3  TNS       0.0
   fast  setup WNS    556.4  TNS        0.0  hold WNS   -41.0  TNS   -6085.9

   u_template.u_high.write_data[136]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  436.02  395.05  -40.98 (VIOLATED)

The worst path runs from the register unit's ``staging`` registers (``apb_clk``, 115 ps of clock latency at FF) into the template write data registers (``clk``, 423 ps). Its ``func`` figures were -19.6 ps of setup at SS and hold met at both corners.

Since commit bd540b3 the shift repair removes the functional exceptions from the reset pins and between the clocks (``unset_path_exceptions``) before it repairs. A probe on the placed database gave the same setup and hold slacks and the same worst endpoints in every group for such a session as for one that reads the shift constraints alone. The stage's hash includes the script, so ``make route`` redid the repair stage and its reroute::

   shift, after its repair
   slow  setup WNS     78.7  TNS        0.0  hold WNS     5.0  TNS       0.0
   fast  setup WNS    460.7  TNS        0.0  hold WNS     5.0  TNS       0.0
   wires cleared for rerouting: 850 nets

It found 260 shift endpoints short of the hold margin and added 339 hold buffers. The global route stage's shift hold repair keeps the functional exceptions, as its comment says, and was not changed, since that would rerun every stage after it.

The reroute of the 850 cleared nets (``make route THREADS=12``, 48 minutes, peak 45.2 GB) left 4,527 violations after its sweep, then 2,556, 20 and 0 in three steps. The final stage (``make final``, 7 minutes) filled, extracted and timed it.

The finished database
---------------------

.. list-table:: ``next-10`` finished, flow's final timing on the extracted parasitics
   :header-rows: 1

   * - figure
     - ``next-9``, repaired route (RTL e13f8a7)
     - ``next-10``, repair stage of 1fe39cc
     - ``next-10``, repair stage of bd540b3
   * - ``func`` setup at SS
     - -73.6 ps, 0.27 ns
     - -19.6 ps, 0.12 ns
     - -42.6 ps, 0.41 ns
   * - ``func`` hold at SS and FF
     - -10.4 ps and -6.9 ps
     - 3.3 ps and 3.1 ps
     - 3.1 ps and 3.8 ps
   * - ``shift`` setup at SS
     - met
     - 407.8 ps
     - 81.9 ps
   * - ``shift`` hold at SS and FF
     - -10.4 ps and -6.9 ps
     - 3.3 ps and -41.0 ps (6.09 ns in all)
     - 3.1 ps and 3.8 ps
   * - standard cells (without fill and taps), area, hold buffers
     - 111,150, 15,426 um2
     - 111,643, 15,655 um2, 10,934
     - 111,942, 15,678 um2, 11,272
   * - SLVT cells
     - 1,273
     - 1,153
     - 963

The database of record is the last column, which ``make`` rebuilds from the committed flow. Its worst setup paths are the template's write-data crossing, from the register unit's ``staging`` registers (``apb_clk``) into ``u_template.u_high.write_data``, against the 1 ns bound of the crossings::

   u_template.u_high.write_data[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  972.05 1014.63  -42.58 (VIOLATED)
   u_template.u_high.write_data[205]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  972.01  997.23  -25.22 (VIOLATED)
   g_lane[0].u_lane.rewrite_first[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1581.76 1604.70  -22.94 (VIOLATED)

The worst path is a flop, an inverter and eight ``HB4xp67`` hold buffers (1,014.6 ps at SS). Six of them were there before this pass, from the tree stage's shift hold repair, and the repair stage added two. The same crossing needs them in ``shift``, where both clocks come from the tester with the same edges and ``clk`` reaches the template registers about 300 ps after ``apb_clk`` reaches ``staging`` (423.3 ps against 115.4 ps at FF). So ``shift`` hold and the ``func`` bound of this crossing conflict on one path. Buffer sizing cannot resolve that, and the stage repairs ``shift`` last. The fix lies in the shift clocking or the shift constraints of the crossings, and was not made in this pass. Behind the crossing come the lanes' ``rewrite_first`` registers from the template merge's ``merge_length`` (-22.9 ps), the path that the global route stage's second repair had met, and the alignment shifter and TTL registers (-11.5 ps).

Sign-off by group
-----------------

The sign-off command ran on the finished database in groups, each with its own ``--out``: ``--only timing -j 8``, ``--only layout,logic -j 4`` and ``--only decks -j 6``, side by side with CI in a clean clone. It was not run whole, so ``runs/signoff.csv`` still holds run ``next-9``'s figures.

.. list-table::
   :header-rows: 1

   * - check
     - ``next-9``, repaired route
     - ``next-10``
   * - slack
     - setup -73.6 ps at SS, hold -10.4 ps at SS and -6.9 ps at FF
     - setup -42.6 ps at SS in ``func``, 27 of 42,697 endpoints, 0.41 ns; every hold, recovery, removal and gating item passes in both modes (worst hold 3.1 ps)
   * - electrical
     - 46 pins over the slew limit at SS, 5 at TT, 28 at FF
     - pass (the pending row had nothing under it and is removed)
   * - clocks
     - clock-pin slew at TT 222.3 ps on 13 pins
     - clock-pin slew at TT 202.6 ps on 14 of 19,665 pins (template merge ``head[224]``); the other 14 items pass
   * - ir
     - VSS 2.0075%, VDD 1.13%, 147.1 mW
     - VSS 1.97% (12.4 mV), VDD 1.16% (7.3 mV), 147.2 mW (the pending row is removed)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - placement, macros, grid, routing, power, size, structure, crossings, equiv
     - pass
     - pass (the ir check failed only on its pending row, since removed; antenna N/A, no rules in the kit; frozen N/A)
   * - rtl
     - pass
     - pass, 6 of 6 (72 minutes)
   * - drc, lvs
     - pass (DRC on 150 of 748 windows)
     - pass (DRC on 150 of 748 windows, 118,799 markers in 17 rules that stock blocks break too; LVS 7 of 7)

The project's own checks on the same database: ``make check-layout`` passes (starting utilisation 54.6%, SLVT 963 cells or 0.86%, 342 cells or 0.31% banned by the kit update, 1,242 south and 120 north pins as recorded), ``make check-chains`` passes (16 chains of 1,228 or 1,229 flops), and ``make scan-sim`` passes (1,485 cycles, 0 wrong bits). ``make what-if`` reads -42.6 ps with the original rules and -81.3 ps with the updated ones (28 and 303 failing endpoints). The closed views and the four-state simulation on their netlist were not run.

What was not run
----------------

The kit-update ECO, its sign-off, the closed views and a whole sign-off run with ``--record`` were not run on ``next-10``. The ECO figures of the README remain those of run ``next-9``'s ECO.
