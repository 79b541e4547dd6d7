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
     - 4 passed, 0 failed, 710 s

The compare was seen to fail on a bad input. ``tests/cases/pb_rewrite_issue_stale_plan.diff`` loads the tail bank's mask from the plan of the cycle before instead of this one. Applied to a copy, it fails 6 of the 12 runs, first at the compare::

   BENCH FAIL    2451.5 ns: issue 1 where the check on this cycle's result fields gives 0 (planned new 0010 head 0010, new cells 1, tail 0, lead 2)

Synthesis of the new RTL gives 85,288 cells as before, with 11 more flip-flops (19,146) and 20 fewer buffers.

Two builds from an empty folder
-------------------------------

The machine was replaced again, so both runs started from synthesis, each at eight threads beside the other, on the flow of commit e13f8a7. The stages took about 1 minute for synthesis, 10 for global placement, 3 for placement, 14 for the tree and 55 for global route.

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
