First full pass
===============

Run ``full-1`` is ``make place``, ``make cts``, ``make global_route`` and ``make route`` at eight threads in the project's build folder, on the RTL of commit 43f6bdc and the flow of commit 808093f. The clock-tree log was overwritten by a later ``make`` that restarted the stage and was stopped at once, so the clock-tree figures below come from its reports, which that restart did not reach.

Constraints
-----------

With ``scan_en`` free in ``func`` and its 500 ps budget, the placed design of the earlier RTL had a worst slack of -117.5 ps and a total of -438.5 ns, almost all of it ``scan_en`` reaching the 19,000 scan-enable pins. The scan flops' enables carry no function while ``scan_en`` is low, and shift mode times them at 200 MHz, so ``func`` now holds ``scan_en`` at 0 by case analysis, as it does ``test_mode``. The same database placed again (run ``place-sdc``) gave -58.4 ps and -1.1 ns.

After the clock tree the worst ``func`` path ran from ``scan_in[5]`` into the scan input of ``apb_prdata[13]``, the first flop of the chain that starts in the ``apb_clk`` domain. The path is timed from ``clk`` against the 1 ns crossing bound, with the port's 500 ps budget in front::

   500.0 1024.1 ^ input external delay
    18.2 1042.2 ^ scan_in[5] (in)
    23.5 1065.7 ^ input280/Y (BUFx12f_ASAP7_75t_SL)
    24.9 1090.6 ^ apb_prdata[13]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
  1000.0 1000.0   max_delay
                -119.9   slack (VIOLATED)

A scan input is not selected while ``scan_en`` is low, so the value of ``scan_in`` does not matter in ``func``, and the functional constraints now hold it at 0 by case analysis. ``scripts/check_chains.py`` checks that each ``scan_in`` reaches only its chain's first scan input. A false path from ``scan_in`` was tried first: it left the 16 first scan inputs unconstrained for ``check_setup`` and the crossing into ``apb_prdata[13]`` without a bound, which ``signoff run --early`` failed (``constrained``). The change came after this run's clock tree, so the run's flow still repaired this path and reports it. Sign-off reads the committed constraints.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1.5 min
     - 82,111 cells, 36,402 um2 with the macros (81,498 at c2b013d; the reset flops and the reserve rule add 613)
   * - floorplan to scan replacement
     - 0.7 min
     - core 329.6 x 207.4 um, 54.0% starting utilisation
   * - global placement and stitching
     - 2.6 min
     - 16 chains of 1,196 or 1,197 flops over 19,139 scan flops, one lockup latch, no chain ending on a synchroniser's first stage
   * - placement
     - 9 min
     - WNS -76.2 ps, TNS -1.3 ns (ideal clocks); 99,257 cells, SLVT 2.6%, 752 (0.76%) cells the kit update would ban
   * - clock tree
     - 21 min
     - ``func`` at SS WNS -119.9 ps, TNS -2.9 ns; hold at FF -55.1 ps before the shift session, 5.0 ps in ``shift`` after it
   * - global route
     - 48 min
     - no overflow; ``func`` at SS WNS -117.7 ps, TNS -17.3 ns; hold at SS -5.4 ps, at FF -21.8 ps; 119,441 cells
   * - detailed route
     - stopped after 63 min
     - 68,302 violations after the first iteration (54 min, 40.8 GB peak); the second iteration ran at about 80 minutes a pass

Clock tree
----------

The SRAM clock pins leave the ``clk`` net before the tree is built and hang on the register tree after it, each group behind a pair of buffers, because the builder otherwise gives the macros a tree of their own. ``flow/clock_report.tcl`` on the clock-tree database gives, in ps at the mean of the early and late arrival:

.. list-table::
   :header-rows: 1

   * - set
     - corner
     - pins
     - latency
     - spread
     - worst off the mean of all registers
   * - all ``clk`` registers
     - SS
     - 18,805
     - 398 to 596
     - 198
     - 108
   * - port registers
     - SS
     - 4,079
     - 448 to 560
     - 112
     - 71
   * - SRAM clock pins
     - SS
     - 26
     - 510 to 623
     - 113
     - 135
   * - port registers
     - FF
     - 4,079
     - 269 to 350
     - 81
     - 55

The builder balances the 132 gated branches coarsely, and ``report_clock_skew`` gives 385 ps between the rewrite unit's clock gate and its control flops. The port registers lie up to 71 ps from the mean, more than the 30 ps that sign-off allows on ASAP7, and the SRAMs are clocked about 80 ps late. Both stay open.

Global route
------------

With adjustments of 0.25 on M2, M3, M5 and M7 and 0.15 on M4 and M6, global routing ended without overflow, at 30.5% of the routing resource, with 1,628 mm of wire. Setup under global-route parasitics before repair read -449.4 ps and -129 ns, mostly from 300 nets over the slew limit; repair took it to -117.7 ps. The worst paths in ``clk`` are the lanes' output counters, fed from ``rd_ready`` within its 450 ps budget, at -111 ps::

   g_lane[1].u_lane.output_count[2]$_SDFF_PP0_/D                1439.40 1550.39 -110.98 (VIOLATED)
   g_lane[3].u_lane.output_count[1]$_SDFF_PP0_/D                1431.54 1539.51 -107.97 (VIOLATED)
   g_lane[3].u_lane.g_bank[1].u_data.enable$_SDFF_PP0_/D        1504.72 1608.03 -103.30 (VIOLATED)

Hold at FF misses by up to 21.8 ps, on scan inputs of the template-merge slots, after the stage's own hold repair. The cause was not looked into.

Detailed route
--------------

The first iteration left 68,302 violations, most of them on M2 and M3:

.. list-table::
   :header-rows: 1

   * - type
     - M2
     - M3
     - M4
     - vias V2 to V4
   * - end-of-line keep-out
     - 19,989
     - 3,909
     - 3,978
     - 0
   * - short
     - 7,053
     - 2,722
     - 1,866
     - 389
   * - recheck
     - 5,688
     - 3,880
     - 1,342
     - 0
   * - end-of-line spacing
     - 4,264
     - 1,210
     - 796
     - 0
   * - metal spacing
     - 1,971
     - 2,769
     - 1,743
     - 0
   * - cut spacing table
     - 0
     - 0
     - 0
     - 1,702

Memory grew to 40.8 GB of the machine's 48 GB in that iteration, and the second iteration covered a tenth of the die in 8 minutes, so the run was stopped. The global route allowed M2 a quarter less than its tracks while 119,441 cells stand at 62.5% of the core, and the violations sit where the cells' pins are reached. The next pass raises the M2 and M3 adjustments, so that global routing spreads the wires before the detailed router meets them, and must bring the cell count down toward the 50,000 planned.

Own checks
----------

These ran on the global-routed database of ``full-1`` or the netlist written from it, after commit aa12764.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_layout.py``
     - pass: 54.0% starting utilisation, 62.5% after global route; SLVT 3,969 of 119,441 cells (3.3%); 1,195 cells (1.00%) that the kit update would ban, 1,144 of them SLVT xp33 and 51 SLVT XOR2 and XNOR2; both edges equal to ``flow/cullera_pb.pins``
   * - ``scripts/check_chains.py``
     - pass: 16 chains, lengths within 0.1%, one lockup latch, each ``scan_in`` reaching only its first scan input (39 s)
   * - ``scripts/scan_shift_sim.py``
     - pass: a PRBS31 pattern shifted for 1,453 cycles through all 16 chains of the netlist, with hold buffers, and returned with no wrong bit
   * - ``scripts/four_state_sim.py``
     - pass on the RTL and on the synthesised netlist; fail on the global-routed netlist, where ``scan_out[0]`` to ``scan_out[14]`` stay unknown after reset, because those chains end on data flops without a reset. The 11 functional control outputs are known 60 cycles after reset
   * - ``flow/what_if.tcl``
     - setup at SS with propagated clocks and placement estimates: WNS -117.9 ps and TNS -3.0 ns on the original kit, -139.2 ps and -22.0 ns with the update's layer RC (1,028 failing endpoints against 104)
   * - ``make invariants``
     - 12 of 12 runs pass at commit 1485c86 (the reserve after every writer allocation, the reset copies at every edge)

Sign-off run
------------

``signoff run signoff/cullera_pb.toml -D layout=8_global_route -j 7 --record`` at commit 60da9f4 judged the global-routed database. Everything that reads extracted parasitics or a GDS could not run, and stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench (16 of 16), coverage (98.9% of lines, 98.2% of branches), mutants (28 of 30, 16 of 20 in control), gatesim (24 of 24 on the synthesised and the global-routed netlists), equiv (6 of 6), structure, crossings (9 of 9), size, placement, macros, grid, antenna (the kit has no antenna rules)
   * - pass
     - rtl: the global-routed netlist proved against the RTL of commit 43f6bdc, with ``scan_en`` and ``test_mode`` at 0 (3,641 s)
   * - open: no routed database
     - routing (122,931 of 122,994 signal nets open), parasitics, corners, slack, clocks, electrical, power, ir, drc, lvs, and sdc, constrained and exceptions, which the whole run judges on extracted parasitics (``signoff run --early`` passes the three on the globally placed database)

The verdict was SIGNOFF FAIL: besides the open checks, the pending list still had rows for placement, macros, grid, antenna, rtl and record, under which nothing failed, and no rows for sdc, constrained and exceptions. The list was brought up to date after the run. ``--record`` wrote 19 figures to ``runs/signoff.csv``: the bench's, ``synth_cells`` 82,089, ``cell_area_um2`` 15,777.5, ``core_area_um2`` 68,438.8 and ``die_area_um2`` 70,779. The mutants that survived, none of which the bench reaches yet:

- ``pb_hazard.sv:45``, a queued entry of one link pipeline stuck invalid in the hazard scoreboard;
- ``pb_apb.sv:178``, the APB request time-out never reached;
- ``pb_bank_sched.sv:176``, the write-back age saturation;
- ``pb_read.sv:375``, bit 0 of the drop walk's position;
- ``pb_link.sv:97``, the drop walk's grant ignoring queued entry writes;
- ``pb_apb.sv:310``, the template half latched inverted at the start of an access.

The bench then gained two template loads back to back, whose second access meets the first one's acknowledge, and a core-side access that a core reset cuts so that only the time-out can end it. With them ``make ci`` at commit d8c6fee catches 29 of 30 and 17 of 20, and the last four above survive: none of them changes anything that the interface defines.

What was not done
-----------------

No database was routed, so there is no DRC count after routing, no extracted timing, no fill, no GDS and no hand-off views from this pass. The sign-off run of this pass judged the global-routed database (``-D layout=8_global_route``).
