Ninth pass: a repair stage on the routed database, and four edit clock gates tried in run next-7
================================================================================================

This pass added a repair stage on the extracted clean route, tried an RTL change for the worst setup path, the edit stage's clock gate enable, and rebuilt the flow with that change as run ``next-7`` up to global route. The change made the path worse and was withdrawn.

Repair on the routed database
-----------------------------

``flow/route_repair.tcl`` reads ``9_2_route.odb`` with its extracted SPEF (``flow/extract.tcl``), repairs slew, setup in ``func`` and hold in both modes with the procs of ``flow/wire_changes.tcl``, clears the wires of every net whose pins changed or moved, and writes ``9_3_repair.odb``. The route steps then route the cleared nets into ``9_route.odb``. The ECO's repair uses the same procs and extraction script. The stage was run on the clean route of ``next-6`` (runs/eighth_pass.rst) in a scratch build folder at three and four threads, and its detailed route was not run:

.. list-table::
   :header-rows: 1

   * - figure
     - clean route of ``next-6``
     - after the repair stage
   * - ``func`` setup at SS, WNS / TNS
     - -57.5 ps / -701.4 ps
     - -48.6 ps / -48.6 ps
   * - ``func`` hold at FF / SS
     - -8.1 ps / -7.9 ps
     - +5.0 ps / +5.0 ps
   * - ``shift`` hold at FF / SS
     - -8.1 ps / -7.9 ps
     - +5.0 ps / +5.0 ps
   * - cells added or resized
     -
     - 13 slew buffers on 14 nets, 83 resized (27 larger, 56 to a faster flavour), 8 setup buffers, 35 pin swaps, 128 + 50 hold buffers
   * - nets cleared for rerouting
     -
     - 636

Extraction took about 2 minutes and the repair 12 to 13 minutes. The only endpoint left is the edit clock gate's enable. The ECO's repair, rerun with the shared procs on the same database, gave the figures of runs/eighth_pass.rst again (setup -88.3 ps and 2.69 ns under the updated RC, hold +5.1 and +5.0 ps, 1,470 nets cleared) in 17.6 minutes. Commit da04214 removed ``eco/eco_extract.tcl`` while ``eco/eco.mk`` still used it, so ``make eco`` fails at that commit alone. Commit e933203 moved the ECO to ``flow/extract.tcl``.

Four clock gates on the edit stage
----------------------------------

On the clean route of ``next-6`` the single edit clock gate's enable failed by 57.5 ps. The enable follows the issue stage's hold, launched at 669 ps behind the output stage's gate, and the gate drove 632 registers spread over 228 um of the centre band through seven to eight buffers, so its clock came at 329 ps. Commit da04214 split the gate into four with the same enable, one for each 128-bit quarter of the head, so that each tree would be shallower and each gate clocked later. The bench passed 16 of 16 runs with it.

Run ``next-7`` built that RTL from an empty build folder (flow of commit e933203, twelve threads, 09:43 to 12:45). Synthesis gave 85,601 cells with 135 clock gates against 85,310 and 132. The gates came only 60 ps later, but they were placed with their quarters' registers, so the enable had to reach all four, and its path grew by six wire buffers to 826 ps of logic and wire::

   0.6243 ^ u_rewrite.result_tag[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1.4506 v u_rewrite.u_datapath.g_edit_quarter[0].u_edit_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   1.3882 ^ u_rewrite.u_datapath.g_edit_quarter[0].u_edit_clock_gate.u_cell/CLK (clock arrival)
   -0.1244   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - stage
     - ``next-6`` (one edit gate)
     - ``next-7`` (four edit gates)
   * - placement, ideal clocks
     - not compared
     - WNS 1.3 ps, TNS 0, 95,515 standard cells, SLVT 0.7%, 234 banned by the kit update (0.24%), utilisation 58.6%
   * - tree, after repair, SS
     - not compared
     - WNS -34.4 ps, TNS -0.55 ns
   * - global route, SS
     - WNS -52.6 ps, TNS -0.3 ns
     - WNS -124.4 ps, TNS -5.99 ns, the four edit gates within 36 ps of the worst
   * - global route, hold at FF / SS
     - 1.5 ps / 8.1 ps
     - -12.6 ps (158 ps in all) / 11.1 ps
   * - global route overflow
     - 0
     - 0 (M2 53.8%, M3 52.4% used)
   * - cells at global route
     - 110,493, 15,375 um2
     - 113,775, 15,645 um2 (12,136 hold buffers)

The change is withdrawn, and the RTL is again that of commit 75eae6f, so the freeze does not move. The enable must be taken off the issue stage's hold of the same cycle (Cullera-PB design review, row 23), which changes the edit stage's control and needs the latency and sustained-rate runs again. That is not done yet. The route repair stage leaves this one endpoint at -48.6 ps on the single-gate route.

Shift setup at the tree stage
-----------------------------

The tree stage of ``next-7`` reports ``shift`` setup at SS of -328.1 ps on one endpoint, read again from ``7_cts.odb`` with the flow's parasitic estimate (-324.7 ps). It is the test-mode path from ``apb_rst_n`` past the reset synchroniser to ``apb_pslverr``, with 2 ns of tester budget at each end of a 5 ns cycle, and it crosses the die through a chain of 13 ``BUFx2`` wire buffers after a ``NOR2xp33`` driving a 150 ps slew. The flow repairs setup in ``func`` only and reads no ``shift`` setup after the tree stage, and the route repair stage repairs ``shift`` hold only. Sign-off times ``shift`` setup, and no earlier record reports this path. It is open for the next route: a ``shift`` setup repair in the route repair stage, or an SDC statement of how the tester holds the resets during shift, each with its reason.

Scan stitch
-----------

On ``next-7``'s global route the one lockup latch, ``scan_lockup_4_0``, passes chain 4 from ``apb_clk`` to ``clk`` with its data pin on the net of ``apb_prdata[22]``, no synchroniser's first stage (an OpenDB query of the latch's nets). The sign-off crossing check was not run on this run, because it has no routed database.

Not run
-------

The machine of the earlier builds was replaced, so the build folder started empty and ``next-7`` took the session up to global route. Its detailed route, final stage and sign-off were not run. No routed ECO database exists. ``.ci/run`` passed in a clean clone with an empty HOME at commit e933203 (4 of 4 groups, 1,138 s, beside the placement of ``next-7``) and at commit 065cba9, with the single edit gate again (4 of 4 groups, 1,062 s).
