Twelfth pass: the ECO's sign-off, its second repair, and the four-state miss
============================================================================

This pass worked on the databases of the eleventh pass, which the build folder kept: run ``next-9`` with the repair stage as the closed database (RTL and flow of commit e13f8a7), and the ECO routed on it by ``eco/eco_route.tcl``. No RTL, constraint or closed-flow script changed, so the closed database and its figures stand as the eleventh record gives them.

The four-state miss
-------------------

The eleventh pass left ``scan_out[0]`` unknown in one sample of the four-state simulation on the closed netlist, and reasoned about the cause without a waveform. A probe module beside the bench printed the flops on the path at each ``clk`` edge (Icarus, on ``build/cullera_pb/views/cullera_pb.v``)::

   24.75 apb_clk=0 status_request.QN=x sync.first=x request_synced.QN=x request_previous.QN=0 ack.QN=1
   25.75 apb_clk=1 status_request.QN=1 sync.first=0 request_synced.QN=x request_previous.QN=x ack.QN=1
   26.75 apb_clk=1 status_request.QN=1 sync.first=0 request_synced.QN=1 request_previous.QN=x ack.QN=1
   27.75 apb_clk=1 status_request.QN=1 sync.first=0 request_synced.QN=1 request_previous.QN=1 ack.QN=x
   28.75 apb_clk=1 status_request.QN=1 sync.first=0 request_synced.QN=1 request_previous.QN=1 ack.QN=1

The bench held both resets for 20 ``clk`` cycles, over two rising ``apb_clk`` edges. The register unit is first reset on the third edge after the assertion (25 ns, as the specification's reset table gives), so ``status_request`` was unknown until then. The core left reset on the sixth ``clk`` edge after ``rst_n`` rose (25.5 ns). Its request synchroniser still held the unknown level sampled before 25 ns, the previous-request register loaded it, and the request-start term made ``status_acknowledge`` unknown for one cycle. In silicon the same order lets the core take one request from the register unit's power-up state.

The interface specification now asks that ``apb_rst_n`` be held low over at least three ``apb_clk`` edges before ``rst_n`` rises at power-up (Cullera-PB design review, row 24), and the four-state bench holds both resets for 40 ``clk`` cycles, over four edges. The design is unchanged. ``scripts/four_state_sim.py`` then passes on the RTL and on the closed netlist (60 samples, no control output unknown), and the pending row ``four_state`` is removed. With the reset of 20 cycles the same script still fails on that netlist, so the check was seen to fail.

The ECO's first route, signed off by group
------------------------------------------

The sign-off command ran on the ECO database of the eleventh pass (``eco/10_final.odb``, routed once) in groups, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - check
     - ECO, first route
   * - slack, setup at SS
     - -120.2 ps, 284 of 41,660 endpoints, 4.82 ns (template merge ``head[25]`` from ``fine_length[2]``)
   * - slack, hold at SS, both modes
     - -14.7 ps, 26 endpoints, 0.146 ns (template SRAM read data into the merge slots)
   * - slack, hold at FF and TT
     - met
   * - electrical, slew
     - 62 pins at SS (worst 379.1 ps), 33 at TT, 51 at FF
   * - clocks, clock-pin slew at TT
     - 250.4 ps on 13 pins (template merge slot 1)
   * - ir
     - VSS 2.3038% (14.5 mV) at ``clkbuf_macro_3_1``, VDD 1.1346%, at 149.7 mW
   * - frozen
     - pass, 6 of 6 (497 cells added, 0 removed, 867 resized, 75 moved, 6,778 nets rerouted)
   * - routing, drc, lvs
     - pass (DRC on 150 of 748 windows, 120,726 markers in 18 stock rules)
   * - placement, grid, macros, power, size, structure, crossings, equiv, faults, gatesim, corners, parasitics, sdc, constrained, exceptions
     - pass (gate-level simulation 24 of 24)
   * - goals
     - not judged: each figure comes from a check of another group, so a partial run has none

The frozen check's 75 moved cells are resized cells that the legaliser also shifted. ``eco/eco_share.py`` counts each of them once, as resized (its report: ``resized and moved: 75``), while the goal ``eco_changed_pct`` counts them twice and reads (497 + 867 + 75) / 111,150 = 1.29%.

The VSS drop, traced
--------------------

The worst VSS node sits in the channel between the link macro pairs, which is 4.6 um wide between the halos of ``g_link[1]`` (east edge at 165.3 um with its halo) and ``g_link[2]`` (169.9 um). The voltage file of the IR check along the row at y = 56.7 um::

   x (um)    drop (mV)
   165.6       6.1
   166.1       6.5
   167.4       9.9
   168.1      11.4
   169.3      14.5     clkbuf_macro_3_1, at the row's east end

The channel's one VSS strap on M5 runs at x = 165.66 um, so the rails carry the current of the macro clock buffers at the east end of the row over 3.7 um of 18 nm M1 and M2, which adds 8 mV to the 6 mV at the strap. The average drop over the die is 1.1 mV. The cause is therefore local: the clock tree places its macro buffers in the channel, next to the link macros that they drive, and the grid gives the channel a single VSS strap at its west side. A strap on each side of the channel, or a keep-out for clock buffers there, is a change to the grid or the tree of the closed flow, which needs a full rebuild, and it was not made. The ECO keeps the clock tree in place, so it cannot move the buffers either.

A second repair on the ECO's route
----------------------------------

The first ECO repair read -45.0 ps with its changed nets estimated from placement, and their routes came out at -120.2 ps. ``eco/eco_route_repair.tcl`` now repairs once more on the routed ECO database, with the route's own parasitics extracted by the updated rules for every net and only the nets that it changes estimated. The stage order of ``eco/eco.mk`` becomes: first route (``9_1_route.odb``), its extraction (``9_1_route.spef``), the second repair (``9_2_repair.odb``), and its route (``9_route.odb``), which the flow's fill and final timing then read. ``make build/cullera_pb/eco/9_2_repair.odb THREADS=4`` (extraction and repair, 9 minutes)::

   func, routed
   slow  setup WNS   -120.2  TNS    -4773.7  hold WNS   -14.7  TNS    -146.0
   fast  setup WNS    141.8  TNS        0.0  hold WNS     1.1  TNS       0.0
   func, after repair
   slow  setup WNS    -44.5  TNS     -314.8  hold WNS     5.2  TNS       0.0
   fast  setup WNS    141.8  TNS        0.0  hold WNS     5.0  TNS       0.0
   shift, after its hold repair
   slow  hold WNS     5.2  TNS       0.0
   fast  hold WNS     5.0  TNS       0.0
   wires cleared for rerouting: 399 nets

The worst endpoint after the repair is the lanes' read clock gate enable (``g_lane[0].u_lane.u_read_clock_gate.u_cell/ENA``), which ``rd_ready`` reaches from its pin after the 450 ps input delay through six cells, while the gate takes its clock 222 ps before the registers that the port budget is referred to. Sizing and buffering cannot recover that, so the repair stops there, as the first one did at -45.0 ps. The gate's enable is an RTL matter, and the ECO keeps the RTL frozen.

Its slew repair left 49 of the 81 pins over the limit. The worst of them sit on nets such as ``net51198``, which a ``BUFx16f`` that the closed flow added (``wire51199``) drives to 104 pins of a lane's read mux select. Their routed slew is over the limit, but the repair judges a net that it would change from placement, where the slew is within it, so it leaves the net alone. A slew margin in the second repair, or a fanout limit, would reach these nets and was not tried.

The route of the 399 cleared nets
---------------------------------

The first attempt stopped in its second step. Its sweep left 3,650 violations and its first step 1,610 in 1,319 s, and then the step at offset -1 stopped with DRT-1231 on ``u_rewrite.u_datapath.u_template_merge.g_slot[2].data[213]`` D, and its single retry at offset -2 at 80% on ``g_lane[1].u_lane.g_bank[1].stored[114]`` SI. The database was not written, and 55 minutes were lost. ``eco/eco_route.tcl`` now tries a stopped step of the schedule at up to four further offsets within the worker's size, and the second attempt, from the same repaired database, reached zero violations (``make build/cullera_pb/eco/9_route.odb THREADS=12``)::

   route steps: sweep left 3650 violations
   route steps: step 1 (7  0 8 1 1 2 0.95 0) left 1610 violations in 1273 s
   [ERROR DRT-1231] Pin u_rewrite.u_datapath.u_template_merge.g_slot\[2\].data\[213\]$_DFF_P_/D does not have access point
   route steps: step at offset -1 stopped with DRT-1231
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.g_bank\[1\].stored\[114\]$_DFF_P_/SI does not have access point
   route steps: step at offset -2 stopped with DRT-1231
   route steps: step 2 (7 -1 8 1 1 2 0.95 0) left 14 violations in 516 s
   route steps: step 3 (7 -2 8 1 1 2 0.95 0) left 1 violations in 42 s
   route steps: step 4 (7 -3 8 1 1 2 0.95 0) left 0 violations in 2 s
   route steps: step 5 (7 -4 8 1 1 2 0.95 0) left 0 violations in 18 s

The same two pins stopped the same offsets in both attempts, so the stop is repeatable. An OpenDB probe of the five flops that have stopped an ECO route so far (these two and the three of the eleventh record) finds each at the same place, orientation and master (``SDFHx1_ASAP7_75t_L``, R0) in the closed database, after the first route and after the second repair. Only ``g_slot[2].data[213]`` has a changed pin net, the hold buffer net of the first repair on its D pin, and every one of the pins concerned has its wires. The router's cause was not found. A stopped step keeps the work of its finished workers: the try at offset -3 began at the 465 violations that the try at offset -2 had reached. The second step's 516 s include both stopped tries. The sweep took 17 minutes, the whole route 47, at a peak of 37.1 GB. The log prints the schedule's size of seven and its offset, while the router ran with nine and the offset that succeeded.

The ECO database after its second route
---------------------------------------

Fill, extraction with the updated rules and the final timing of each mode (``make build/cullera_pb/eco/views/cullera_pb.v THREADS=12``, which also wrote the GDS and the hand-off views)::

   func, extracted
   slow  setup WNS    -49.5  TNS    -1689.2  hold WNS    -9.0  TNS     -12.1
   fast  setup WNS    141.5  TNS        0.0  hold WNS     3.3  TNS       0.0
   shift, extracted
   slow  setup WNS    173.3  TNS        0.0  hold WNS    -9.0  TNS     -12.1
   fast  setup WNS    491.9  TNS        0.0  hold WNS     3.1  TNS       0.0

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second repair and route
   * - setup at SS
     - -120.2 ps, 4.77 ns
     - -49.5 ps, 1.69 ns
   * - worst endpoints
     - template merge ``head[25]``, then ``fine_head[53]`` -82.1 ps
     - ``fine_head[61]`` -49.5 ps, ``fine_head[30]`` -47.2 ps, read clock gate enables -44.5 ps, head buffer ``stored`` bits of lane 2 -42.2 ps
   * - hold at SS, FF
     - -14.7 ps (0.146 ns), +1.1 ps
     - -9.0 ps (0.012 ns), +3.3 ps
   * - changed cells (``eco/eco_share.py``)
     - 1,364 (1.23%): 497 added, 867 resized
     - 1,675 (1.51%): 642 added, 1,033 resized (100 of them also shifted), none removed, no SRAM moved
   * - banned instances (``eco/eco_banned.py``)
     - 0
     - 0

On the new database ``scripts/check_layout.py`` passes (SLVT 1,311 cells, 1.17%; no cell banned by the kit update; both edges in the recorded order) and ``scripts/check_chains.py`` passes (16 chains of 1,196 or 1,197 flops, one lockup latch).

The release run
---------------

``signoff run signoff/cullera_pb_eco.toml --release -j 10`` ran on the ECO database after its second route, with its own ``--out``, beside the CI check and the ECO's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - ECO, second route, updated kit
   * - slack, setup at SS
     - -49.5 ps, 96 of 41,660 endpoints, 1.69 ns (``u_align_shift.fine_head[61]`` from ``coarse_length[4]``)
   * - slack, hold at SS, both modes
     - -9.0 ps, 2 endpoints, 0.012 ns (template SRAM read data into merge slot 0)
   * - slack, hold at FF and TT
     - met
   * - electrical, slew
     - 66 pins at SS (worst ``_079665_/A`` 369.2 ps), 32 at TT, 46 at FF
   * - clocks, clock-pin slew at TT
     - 247.4 ps on the same 13 pins
   * - ir
     - VSS 2.304% (14.5 mV) at ``clkbuf_macro_3_1``, VDD 1.13% (7.15 mV)
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
   * - size, structure, crossings, equiv, frozen
     - pass
   * - placement, grid, macros, power, routing, drc, lvs
     - pass
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - rtl
     - pass, 6 of 6 items in 75 minutes, compared with ``scan_en`` and ``test_mode`` low and without the ``scan_out`` outputs
   * - goals
     - pass, 7 of 7, among them ``eco_changed_pct`` 1.60% (642 added, 1,033 resized, 100 moved, none removed, over 111,150)
   * - faults
     - pass, 3 of 3 (a banned instance left, a moved SRAM, a moved share over the limit)
   * - record
     - error: ``runs/signoff.csv`` has no row for ``cullera_pb_eco``, because the run was made without ``--record``
   * - antenna, rebuilt, levels
     - not applicable: the kit has no antenna rules, no committed view is listed for rebuilding, and the block has no hardened level below it

The verdict::

   SIGNOFF FAIL cullera_pb_eco (not signed off): 26 passed; failed: ir, slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels

The release bars treat every open item as a failure, so the rows ``cullera_pb_eco:slack``, ``electrical``, ``clocks``, ``ir`` and ``record`` now stand in ``signoff/pending`` for a whole run without ``--release``. The power check reads 149.8 mW at SS with the SRAM power estimated, and the mutant check leaves the four survivors of the specification's table (``pb_read.sv:387`` is the drop walk position mutant that the table gave at line 375 before the RTL of commit e13f8a7 moved it).

The own checks on the ECO database
----------------------------------

The ECO's own checks now include the layout, chain, scan shift and four-state checks of the closed database (``make eco-checks``). On the database of the second route: ``eco/eco_share.py`` passes (1,675 changed, 1.51%, no SRAM changed), ``eco/eco_banned.py`` passes (0 banned), ``scripts/check_layout.py`` and ``scripts/check_chains.py`` pass, the scan shift simulation passes (16 chains, 1,453 cycles, no wrong bit), and the four-state simulation passes on the netlist of ``make views`` (60 samples, no control output unknown).

The what-if script on the ECO database (``make eco-what-if``) reads::

                  WNS (ps)       TNS (ps)    failing
   original          -35.3         -227.6         29
   updated           -65.1        -2561.8        135

Its updated figure disagrees with the -49.5 ps that the final timing and the sign-off command read with the same rules. A probe session that read the flow's own ``10_final.spef`` into the script's views also gave -65.1 ps, so the difference lies in the script's single set of views, against the corner views of the other two, and not in its extraction. On the closed database the script and the sign-off agreed (-73.6 ps). The cause was not traced further, and the row ``what_if`` says so.

``.ci/run`` passed in a clean clone of commit 98f2a1f with an empty HOME in 12 minutes 40 seconds (4 passed, 0 failed), at low priority beside the ECO's final stage.

Whole runs with ``--record``
----------------------------

Both configurations then ran whole, side by side at seven cores each, with ``--record`` and their own ``--out`` (83 minutes). They wrote the closed database's 27 figures and the ECO database's 28 to ``runs/signoff.csv``, which until now held run ``next-2``'s figures and no ECO row::

   SIGNOFF OPEN cullera_pb (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cullera_pb_eco (not signed off): 26 passed; failed: record; open: ir, slack, clocks, electrical; not applicable: antenna, rebuilt, levels

The ECO run's one failure is the pending row ``cullera_pb_eco:record``, under which nothing failed once the row was written, so the row is removed. Every other miss of both databases stands under its pending row, and the figures of both runs equal those above (closed setup -73.6 ps, hold -10.4 ps, 147.1 mW; ECO setup -49.5 ps, hold -9.0 ps, 149.8 mW). This is the first whole run on the closed database of record, whose checks earlier ran in groups.

Not run
-------

No closed-flow change was made, so the closed database was not rebuilt, and ``make signoff`` has not run end to end. A third ECO repair on the second route, a slew margin or fanout limit in the second repair, and a grid or keep-out change for the link macro channel were not tried.
