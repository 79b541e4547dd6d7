Tenth pass: the issue check from registers, and run next-9
==========================================================

On the clean route of ``next-6`` the edit stage's clock gate failed setup at its enable by 57.5 ps, and four gates in place of one made it worse (runs/ninth_pass.rst). This pass moved the start of that path into registers, rebuilt the flow from an empty build folder for the new RTL (run ``next-9``) and for the RTL of commit 75eae6f with the same flow (run ``frozen-9``), and routed ``next-9``.

The issue check from registers
------------------------------

The enable is ``take || (!hold && edit_repeat)``, and the hold is ``pending && !issue``. The issue check read the waiting command's fields through the 4:1 selection by ``result_tag`` (drop, last copy, H, H's successor, end flag), derived the new cells and the banks from them, and only then compared with the banks' room of the same cycle. While a result waits, the output registers hold it, so those fields are the same as in the cycle before. Commit e13f8a7 loads what the check needs with the plan in cycle 8: the banks of the new cells as one mask, H's bank where it is rewritten in place, and whether the command forwards, decrements H's count or walks a dropped chain (11 flip-flops). The check in cycle 9 is then a mask compare with the banks' room, and the hold starts from registers.

``tb/cullera_pb_invariants.sv`` now computes the former check from the same cycle's fields in every cycle with a waiting result and compares it with the issue decision. On commit e13f8a7:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only design,bench``
     - 14 of 14 and 16 of 16 items pass, 551 s; one cell in and out per cycle, 0.5 rewrites per cycle, 0% of rewrite slots lost, latency at most 12 cycles
   * - ``make invariants``
     - 0 of 12 runs fail, 14,145 issue decisions compared
   * - ``signoff run --only mutants,coverage``
     - both pass; the survivors are the four of earlier runs (``pb_hazard.sv:45``, ``pb_bank_sched.sv:176``, ``pb_read.sv:387``, ``pb_link.sv:97``)
   * - ``.ci/run`` in a clean clone, empty HOME
     - 4 passed, 0 failed, 710 s (and 682 s at commit bed2ca0, whose later commits change records only)

The compare was seen to fail on a bad input. ``tests/cases/pb_rewrite_issue_stale_plan.diff`` loads the tail bank's mask from the plan of the cycle before instead of this one. Applied to a copy, it fails 6 of the 12 runs, first at the compare::

   BENCH FAIL    2451.5 ns: issue 1 where the check on this cycle's result fields gives 0 (planned new 0010 head 0010, new cells 1, tail 0, lead 2)

Synthesis of the new RTL gives 85,288 cells as before, with 11 more flip-flops (19,146) and 20 fewer buffers.

Two builds from an empty folder
-------------------------------

The machine was replaced again, so both runs started from synthesis, each at eight threads beside the other. ``next-9`` is commit e13f8a7. ``frozen-9`` ran in a work tree of commit f7d08b9 (RTL of commit 75eae6f) with the tree stage's script of commit e13f8a7, which is the only flow file that the two commits change. The stages took under a minute for synthesis, 10 to 12 for global placement, 3 to 4 for placement, 14 for the tree and 45 to 55 for global route, 1 h 16 min from synthesis to global route for ``next-9``.

.. list-table::
   :header-rows: 1

   * - stage, ``func`` at SS
     - ``frozen-9`` (RTL 75eae6f)
     - ``next-9`` (RTL e13f8a7)
   * - placement, ideal clocks
     - -0.2 ps, 94,404 standard cells
     - 0.5 ps, 94,090 standard cells
   * - tree, after repair
     - -3.9 ps, TNS -7.5 ps; the edit gate's enable -3.1 ps
     - -11.2 ps, TNS -22.9 ps; the edit gate's enable not among the ten worst
   * - global route, before repair
     - -350.1 ps, -83.4 ns
     - -294.5 ps, -22.5 ns
   * - global route, after setup repair
     - -104.0 ps at the edit gate's enable
     - -13.4 ps at a lane's read clock gate
   * - global route, after hold repair
     - -148.6 ps, -1.70 ns; hold 2.3 ps at SS, 3.2 ps at FF
     - -22.6 ps, -0.29 ns; hold -4.1 ps at SS, -1.8 ps at FF
   * - global route, cells and use
     - 111,317 standard cells (10,575 hold buffers), 15,463 um2, M2 52.8%, M3 51.1%, no overflow
     - 110,021 standard cells (9,994 hold buffers), 15,309 um2, M2 51.8%, M3 50.5%, no overflow, no pin over the slew limit

At global route of ``frozen-9`` the edit gate's enable reads -108.1 ps, second only to a template merge register behind a hold buffer::

   u_rewrite.u_datapath.u_template_merge.head[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1567.06 1715.70 -148.64 (VIOLATED)
   u_rewrite.u_datapath.u_edit_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1273.02 1381.07 -108.05 (VIOLATED)

In ``next-9`` the worst endpoints are the lanes' read and head clock gates and the TTL stage, within 23 ps, and the edit gate is not among the ten worst (-13.5 ps or better)::

   g_lane[0].u_lane.u_read_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1336.62 1359.18  -22.56 (VIOLATED)
   u_rewrite.u_datapath.u_ttl_csum.head[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1551.40 1573.61  -22.21 (VIOLATED)
   g_lane[2].u_lane.g_head[2].u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1345.39 1366.86  -21.47 (VIOLATED)

The two runs differ in more than the enable, since placement and the tree differ, but the enable itself moved from the second worst endpoint to outside the ten worst, and the TNS at global route fell from 1.70 to 0.29 ns.

Shift setup at the tree stage
-----------------------------

The tree stage now repairs ``shift`` setup in its shift-only session, before the ``shift`` hold repair. Neither run needed it: ``shift`` setup read 198.5 ps (``frozen-9``) and 207.9 ps (``next-9``) at SS before the repair, so the -328.1 ps of ``next-7`` on ``apb_rst_n`` did not recur with these placements. The repair stays, because the functional repair never sees that path.

Detailed route of next-9
------------------------

The route started from ``next-9``'s global-route database alone on the machine, at twelve threads, as ``make build/cullera_pb/10_final.odb`` with a deadline for the route steps. The router's three sweeps (``9_1_route.odb``) took 64 minutes, against 2 h 47 min for ``next-6`` on the former machine:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - elapsed
     - peak memory (GB)
   * - 0
     - 33,279
     - 22:30
     - 40.3
   * - 1
     - 3,592
     - 27:24
     - 43.0
   * - 2
     - 1,761
     - 14:09
     - 43.0

The first iteration's markers are led by the M2 end-of-line keep-out, as in every earlier run::

   [INFO DRT-0199]   Number of violations = 33279.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1642      0    289      0    242      0     40      0     10      0      0
   Metal Spacing        3    673      0    988      0   1267      0    241      0     54      0     15
   Short                0   2102     68    751     33   1147     54    269      8    104      1     28
   eolKeepOut           0  10173      0    917      0   1388      0    172      0     42      0      0

The route steps (``9_2_route.odb``) then took the route to zero violations in 47 minutes, at a peak of 42.8 GB::

   route steps: sweep left 2011 violations
   route steps: step 1 (7  0 8 1 1 2 0.95 0) left 59 violations in 1200 s
   route steps: step 2 (7 -1 8 1 1 2 0.95 0) left 7 violations in 178 s
   route steps: step 3 (7 -2 8 1 1 2 0.95 0) left 7 violations in 14 s
   route steps: step 4 (7 -3 8 1 1 2 0.95 0) left 0 violations in 120 s

From global route to a clean route took 1 h 51 min. This is the first run in which the flow's own stages routed a database clean in one ``make``.

The repair stage and its reroute
--------------------------------

Extracted, the clean route read -97.8 ps and 0.93 ns of setup at SS, and hold -19.1 ps at SS and -13.6 ps at FF. The repair stage (``9_3_repair.odb``) took that to::

   func, after repair
   slow  setup WNS    -18.0  TNS      -41.1  hold WNS     4.8  TNS       0.0
   fast  setup WNS    133.5  TNS        0.0  hold WNS     5.0  TNS       0.0
   shift, after its hold repair
   slow  hold WNS     5.1  TNS       0.0
   fast  hold WNS     5.0  TNS       0.0
   wires cleared for rerouting: 1143 nets

with 13 slew buffers, 2 setup buffers, 75 cells resized and 13 pin swaps by its log. The repaired database holds 1,129 more standard cells than the route (111,150 against 110,021), 1,114 of them hold buffers, while the log's hold repair lines name 104 (``RSZ-0032``, 22 and 82). The difference was not traced. Three endpoints were left, the enables of the lanes' read clock gates (-18.0, -17.0 and -6.1 ps). Their enable, ``output_load``, takes ``rd_ready`` from its pin, 450 ps after the clock, to four gates that stand high in their trees.

The route steps on the repaired database did not converge. The sweep, which keeps every wire of the unchanged nets, left 7,744 violations against 2,011 in the first route steps, and the first step on the whole die took 25.8 minutes to bring them to 4,152, mostly shorts on M2 to M6::

   route steps: sweep left 7744 violations
   route steps: step 1 (7  0 8 1 1 2 0.95 0) left 4152 violations in 1545 s
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    642     18    746      5    811      1    230      2    305      0     13
   eolKeepOut           0     87      0    188      0    323      0     54      0     45      0      3

The first route's first step had left 59. The route was stopped there, because further steps on the whole die would have left no time in the session to finish and judge any database, and the clean route was finished and judged instead. The kit-update ECO's route met the same behaviour in the eighth pass (12,398 violations after its sweep). Both reroute only the nets whose pins changed, between wires that the sweep may not move, and the markers were not traced to their nets in this pass. The next attempt must read which nets the shorts join, before the clearing is widened to the wires over every moved or added cell.

The final stage therefore ran on the clean route without repair (``9_2_route.odb`` copied to ``9_route.odb``, then ``make -o build/cullera_pb/9_route.odb build/cullera_pb/cullera_pb.gds THREADS=12``, 7 minutes)::

   func, extracted
   slow  setup WNS    -97.8  TNS     -933.5  hold WNS   -19.1  TNS   -2106.4
   fast  setup WNS    133.5  TNS        0.0  hold WNS   -13.6  TNS    -645.8
   shift, extracted
   slow  setup WNS    216.2  TNS        0.0  hold WNS   -19.1  TNS   -2106.4
   fast  setup WNS    525.3  TNS        0.0  hold WNS   -13.6  TNS    -691.4

The worst setup endpoint is ``u_write.waiting_packets[5]`` (-97.8 ps), then a second of the writer's packet counts (-60.8 ps) and the template merge head (-56.6 ps). The worst hold endpoints are the edit stage's head register (-13.6 ps at FF) and the lanes' ``rewrite_first``.

Sign-off and own checks on the clean route
------------------------------------------

``signoff run signoff/cullera_pb.toml --only`` judged ``next-9``'s final database in six groups side by side, each with its own output folder, in 28 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing, lvs
     - pass (5 of 5 and 7 of 7 items)
   * - drc
     - pass: no rule class beyond a stock block's on the 150 of the die's 748 windows that the deck sampled; 117,281 markers lie in 18 rules that stock blocks break too and are not judged (28 minutes)
   * - placement, grid, macros, power
     - pass; 146.6 mW at the workload, with the SRAM power estimated
   * - ir
     - fail: VSS 2.0078% (12.6 mV) against 2% at the macro clock buffer ``clkbuf_macro_3_1`` (169.3, 56.7); VDD 1.13% (7.13 mV) at a link SRAM
   * - size, structure, equiv
     - pass
   * - gatesim
     - pass: 24 of 24 items, the bench on the synthesised and the final netlist (22 minutes)
   * - crossings
     - pass on every item; only its pending row failed, since nothing fails under it any more, and the row is removed. The scan stitch of commit 40234f0 keeps the lockup latch off the synchroniser's first stage
   * - slack
     - open: ``func`` setup -98.1 ps at SS (``wr_eop`` into ``u_write.waiting_packets[5]``, 78 of 41,660 endpoints, 0.94 ns in all), hold -19.1 ps at SS (335 endpoints, template SRAM read data into the merge slots), -13.6 ps at FF (212 endpoints, the edit stage's head) and -5.8 ps at TT (2 endpoints), the same in ``shift``
   * - electrical
     - open: 37 pins over the slew limit at SS, worst 347.1 ps against 320 ps, 26 at TT, 40 at FF
   * - clocks
     - open: clock-pin slew at TT 220.8 ps against 60 ps on 13 of 19,147 pins in the template merge slots; 14 of 16 items pass
   * - corners, parasitics, sdc, constrained, exceptions
     - pass

The clock slew is on one leaf net behind the clock gate of merge slot 1, ``clknet_leaf_48``, which carries 8 pins on 252.8 um of routed wire from one ``BUFx8`` (OpenDB query of the final database). At the tree stage the placement estimate of the same pins gave 57 ps at SS, so the leaf's spread is what the estimate missed, and ``next-6`` showed the same slots at 211.1 ps. A limit on the leaf clusters' extent in the tree stage is the next step.

The drop on VSS rose from 1.56% on ``next-6``'s route to 2.01% on the same grid, at a clock buffer of a macro group rather than at an SRAM. The cause was not traced in this pass.

Own checks on the same database: ``scripts/check_layout.py`` passes its items (54.3% at the floorplan, SLVT 1.11%, 447 cells banned by the kit update or 0.41%, 1,242 south and 120 north pins in the recorded order), ``scripts/check_chains.py`` passes (16 chains of 1,196 or 1,197 flops), and the scan shift simulation passes through every chain (1,453 cycles, 0 wrong bits). The what-if timing under the updated RC reads::

                  WNS (ps)       TNS (ps)    failing
   original         -113.3        -1577.3        102
   updated          -130.2       -12116.0        488

The kit-update ECO (``make eco`` up to ``eco/8_repair.odb``, four threads) on this final database swapped 447 banned instances, read -130.2 ps at SS under the updated RC after the swap and -46.1 ps (0.17 ns) after repair, with hold at +5.0 ps in both modes and 2,050 nets cleared. ``eco/eco_share.py`` counts 2,362 changed standard cells, 2.15% of the closed database's 110,021, with no SRAM moved, and ``eco/eco_banned.py`` finds no banned instance. Its detailed route was not run.

Not run
-------

The RTL check was not run on this database. The repair stage's reroute was stopped, so no routed database carries the repair, and ``make signoff`` has not run end to end. The ECO's detailed route, its sign-off, ``make views`` and the release run were not run.
