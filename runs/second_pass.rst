Second full pass
================

The second pass builds the frozen RTL of commit 2f3675f from an empty build folder on a new machine, at eight threads. Its aim was a placement that the detailed router can finish, since the first pass left 68,302 violations after the router's first iteration. Two placements went on past the clock tree: ``full-2a``, with the flow of commit 83a0da0 (clusters, padded in legalisation only), and ``full-2``, the same flow with global placement padded by two sites and timing-driven (``GPL_PADDING=2 GPL_TIMING_DRIVEN=1`` on the make command line, which are the flow's settings from commit 54a864a).

Placement
---------

The first pass placed unpadded cells at a target density of 0.55 in a free area that they fill to about 36% at global placement, so the placer packed them into clusters at the target density and left the rest of the core empty. The router's violations were mostly end-of-line keep-out and shorts on M2 and M3, where it reaches the cells' M1 pins; where they lay against the clusters was not mapped. Three placements of the same netlist were compared, each with the legaliser padding every cell by one site on each side:

.. list-table::
   :header-rows: 1

   * - placement
     - global placement
     - WNS (ps)
     - TNS (ns)
     - cells
     - cell area (um2)
   * - ``place-pad2``
     - two sites of padding, density 0.55
     - -400.2
     - -197.2
     - 102,088
     - 13,937
   * - ``full-2``
     - two sites of padding, density 0.55, timing-driven
     - -130.0
     - -0.1
     - 92,136
     - 13,204
   * - ``full-2a``
     - no padding, density 0.55
     - -2.6
     - -0.003
     - 99,579
     - 13,687

Padding in global placement raised the padded utilisation to 53.5% against the target of 0.55, so the placer spread the cells evenly over the whole free area. The control paths then crossed the die through chains of up to 18 repeaters, for example from ``u_write.queue_count[0]`` to ``prefetch_cell[8]`` at -400 ps. Timing-driven placement recovered most of that, at 26 minutes for global placement against 2.5; its one failing path runs from ``cmd_valid`` to ``u_write.wr_ready``. It also needed 7,400 fewer repair buffers than the clustered placement. Without padding in global placement, the cells stay in clusters, which the legaliser spaces by about a fifth, and timing is nearly met before the tree.

The chains now end on a flop whose synchronous reset overrides its enable, taken from the end of the chain's own strip or, where the strip has none, exchanged with the nearest such flop of another chain. The four-state simulation (``scripts/four_state_sim.py``) then leaves 2 of the 16 ``scan_out`` bits unknown after reset, against 15 in the first pass, on the placed netlist of ``full-2a`` and on the clock-tree netlist of ``full-2``. The chains concerned end on ``flags[0]`` (in both runs), ``g_link[0].u_link.g_entry[0].entry[23]`` and ``g_link[3].u_link.pending_refs[3]``, which have a reset without an enable, so they load the link macros' unknown read data in every cycle after it. A chain end with an enable that is idle after reset would serve. ``scripts/scan_shift_sim.py`` shifted a PRBS31 sequence through all 16 chains of the global-routed netlist of ``full-2`` for 1,453 cycles (Icarus, 259 s) with no wrong bit.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - ``func``
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
   * - ``full-2a`` after the tree
     - -221.8
     - -54.2
     - -162.7
     - -102.6
   * - ``full-2a`` after repair
     - -141.8
     - -1.4
     - -73.5
     - -53.8
   * - ``full-2`` after the tree
     - -286.5
     - -56.7
     - -167.6
     - -114.1
   * - ``full-2`` after repair
     - -141.1
     - -6.0
     - -82.6
     - -71.6

In ``full-2a``, hold repair found 13,100 failing endpoints and added 2,127 buffers before it stopped (RSZ-0064); in ``full-2`` it added 6,332, and the shift session 1,519 more. The worst hold paths run along the scan chains, from a flop of a gated branch into the scan input of an ungated one, where the gated branch is clocked about 118 ps earlier at FF::

   235.0 clock network delay   u_rewrite.u_datapath.u_template_merge.g_slot[0].data[317]/CLK
   352.7 clock network delay   g_lane[3].u_lane.output_write_pointer[3]/CLK
   -53.8 slack (VIOLATED)      g_lane[3].u_lane.output_write_pointer[3]/SI

The setup skew between the rewrite unit's clock gates and the flops that drive their enables is 393 ps, because each gate sits at the root of a subtree of 512 to 632 flops spread across the datapath. In ``full-2a`` the worst setup path after repair ends at a data macro's write data (``g_lane[1].u_lane.g_bank[3].u_data.u_macro/wd_in[98]``, -141.8 ps). In ``shift``, after its own hold repair, hold is +4.7 ps (``full-2a``) and +4.8 ps (``full-2``) at FF.

``flow/clock_report.tcl`` on the clock-tree database of ``full-2`` gives, in ps at the mean of the early and late arrival:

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
     - 426 to 600
     - 174
     - 103
   * - port registers
     - SS
     - 4,076
     - 447 to 596
     - 148
     - 98
   * - SRAM clock pins
     - SS
     - 26
     - 565 to 656
     - 91
     - 158
   * - port registers
     - FF
     - 4,076
     - 276 to 362
     - 86
     - 61

The port registers spread wider than in the first pass (112 ps at SS), and the SRAMs are clocked about 120 ps after the registers' mean.

A trial on the ``full-2a`` placement copied each clock gate once for every 64 of its clock pins (188 copies, each placed among its own pins) before the tree was built. After the tree, the gate-to-flop setup skew fell from 393 to 282 ps and the hold TNS from -211 to -108 ns at SS and from -267 to -174 ns at FF, but the builder still clocked the copies about 260 ps ahead of their flops, since it balances the gates on a tree of their own. The copies are not in the flow. The next steps for the tree are a delay in front of each early gate, sized from its flops' arrival against the ungated registers, and chains ordered by clock branch once the tree is built.

Global route
------------

``full-2a`` was routed globally twice from its clock-tree database: at the flow's new adjustments (0.5 on M2, 0.35 on M3) it still had overflow after 25 extra iterations, at 2 to 4 minutes each, and was stopped; at the first pass's 0.25 it ended without overflow after 13, and read -742.0 ps before repair. Its hold repair had run for 60 minutes when it was stopped to give the detailed router the machine's memory. ``full-2`` routed at 0.5 and 0.35 without overflow after 11 extra iterations (7.5 minutes):

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - usage
     - 49.9%
     - 50.5%
     - 41.8%
     - 31.2%
     - 23.1%
     - 11.4%
     - 33.4%

Under global-route parasitics ``func`` read -369.6 ps before repair and -260.7 ps (TNS -1.1 ns) after it, at SS; hold is +0.9 ps at SS and -10.6 ps (TNS -0.09 ns) at FF. The database holds 117,763 standard cells without taps, at 62.6% utilisation; 1.54% are SLVT, and 642 (0.55%) would be banned by the kit update (``scripts/check_layout.py``). The worst paths end at ``u_write.wr_ready`` (from ``cmd_valid``, -260.7 ps) and at the enable of the rewrite unit's decode clock gate (-224.9 ps), both control paths that the spread placement stretched::

   u_write.wr_ready$_SDFF_PP0_/D                      1457.98 1718.64 -260.66 (VIOLATED)
   u_rewrite.u_decode_clock_gate.u_cell/ENA           1194.15 1419.00 -224.85 (VIOLATED)
   g_link[2].u_link.stage_valid$_SDFF_PP0_/D          1502.59 1575.83  -73.24 (VIOLATED)

The kit update's what-if timing (``make what-if`` on this database, placement estimates of the wires, since the database has no routed net) moves setup at SS from -163.5 to -183.2 ps and TNS from -2.1 to -21.5 ns, with 874 failing endpoints against 165.

``signoff run --only crossings,structure,macros,grid,placement,antenna,size -D layout=8_global_route`` on this database passed crossings (9 of 9, with the new chain ends), structure, macros, grid, placement and size; antenna is not applicable, since the kit has no antenna rules. The whole run was not made, because nothing is routed.

Detailed route
--------------

``make route DRT_END_ITERATION=2 ROUTE_KEEP_VIOLATIONS=1`` was started on the global-routed database of ``full-2``, so that a routed database with its violations could be carried on to fill, extraction and sign-off. The first iteration took 55 minutes at a peak of 38.0 GB and left 35,854 violations, about half the first pass's 68,302. The second would not have ended within the session, so the run was stopped and no routed database was written::

   [INFO DRT-0199]   Number of violations = 35854.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    524      0    386      0     46      0      4      0
   EOL                  0   2000      0    248      0    262      0     35      0      3      0      0
   Metal Spacing      968    737      0    835      0   1194      0    224      0     37      0      1
   Recheck             17   4728      0   3107      0   1148      0    276      0     32      0      4
   Short                0   2150     77    753     26   1130     52    200      6     58      0      1
   eolKeepOut           0  12234      0    833      0   1353      0    138      0     27      0      0

The first fifth of the router's work ended without a violation, and a third of the violations are end-of-line keep-out on M2 beside the cells' pins. Spreading the cells halved the count but did not remove the cause, which was not looked into further in this pass. The attempts below map the violations and carry a routed database on.

The same database was routed again in a later session (``make route final`` with ``ROUTE_KEEP_VIOLATIONS=1``, eight threads):

- ``DRT_END_ITERATION=20``: the first iteration repeated the count above exactly (35,854, in 66 minutes with trial runs beside it). The second iteration reached a tenth of its work after 9 minutes 21 seconds, so twenty iterations would not have ended within the session, and the run was stopped.
- ``DRT_END_ITERATION=1``: the router ends after the iteration of that number, counting from 0, so this too went on into a second iteration and was stopped.
- ``DRT_END_ITERATION=0``: the first iteration alone, 66 minutes at a peak of 37.9 GB, 35,854 violations (the table above, again). After post-processing the router's report lists 31,269, which ``flow/detail_route.tcl`` writes to ``route_summary.txt``, and the routed database went on to fill, extraction and GDS.

The report's 31,269 markers by location, in a grid of eighths of the die's width and fifths of its height, north at the top::

       6     0     1    22     1     0     1     3
      41    16    35    32    10     3    33    29
    1041  1194  1538   189   238   888   879   931
    1728  1599  2136   980   968  1805  1684  1345
    1921  2069  1657  1104  1289  1542  1139  1172

31,036 of them (99.3%) lie in the southern three fifths, where all the logic sits between the south edge and the row of data SRAMs; the middle columns hold fewer because the template and link SRAMs take part of them (``runs/layout_10_final.png``). By kind: end-of-line keep-out on M2 8,664, recheck markers on M2 4,728 and on M3 3,107, shorts on M2 2,150, end-of-line spacing on M2 2,000, metal spacing on M4 1,194, shorts on M4 1,130. The cause is the density of the logic region rather than any one cell or net: the standard cells fill the core's free area, nearly all of it south of the data SRAMs, to 62.6% after global routing, and M2 is held to half its tracks in global routing (``ROUTE_LAYER_ADJUSTMENT``) but still carries most pin connections. Fewer cells there (the hold buffers that clock balancing saves, ``runs/clock_balance.rst``) and a lower density are the next pass's remedies; neither was tried on a routed database.

Fill, extraction and GDS
------------------------

``flow/finish.tcl`` placed fill of each threshold voltage, wrote ``10_final.odb`` and its DEF, and extracted 121,316 nets with the platform's rules. ``flow/final_timing.tcl`` then timed each mode on those parasitics, one session a mode with both corners loaded::

   func, extracted
   slow  setup WNS   -198.4  TNS    -1307.2  hold WNS    -1.0  TNS      -1.1
   fast  setup WNS     46.6  TNS        0.0  hold WNS   -12.2  TNS    -210.8
   shift, extracted
   slow  setup WNS    278.0  TNS        0.0  hold WNS   -15.3  TNS     -20.8
   fast  setup WNS    570.3  TNS        0.0  hold WNS   -19.0  TNS    -669.5

Setup in ``func`` is 62 ps better than at global route (-260.7 ps). The worst paths are ``cmd_valid`` into ``u_write.wr_ready`` (-198.4 ps), the enable of the rewrite unit's decode clock gate (-153.8 ps), ``u_rewrite.u_datapath.edit_head[127]`` (-68.8 ps) and a link SRAM's read address (-60.0 ps). These figures rest on wires with 31,269 violations, shorts among them, so they are estimates of the routed design, not of a clean one. The GDS (180 MB) was streamed with the platform's layer map; the SRAMs have no layout and are left as empty cells (``GDS_ALLOW_EMPTY``).


Sign-off of the routed database
-------------------------------

``DRT_END_ITERATION=0 ROUTE_KEEP_VIOLATIONS=1 RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran at commit 77b1d09 in the build folder of ``full-2``, whose stages all matched their inputs, so nothing was rebuilt (the layout step took 3 seconds). The sign-off command ran beside the own checks:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - views
     - passed (306 s)
   * - floorplan and chains on the globally placed database (``make flow-ci``)
     - passed
   * - ``scripts/check_layout.py`` on the final database
     - passed
   * - ``scripts/check_chains.py`` on the final database
     - passed
   * - ``scripts/scan_shift_sim.py`` on the final netlist
     - passed: 16 chains, 1,453 cycles, 0 wrong bits
   * - four-state simulation
     - failed: the RTL passes; the final netlist leaves ``scan_out[0]`` and ``scan_out[8]`` unknown in all 60 samples after reset (pending row ``four_state``)
   * - what-if timing on the extracted final database
     - WNS -187.3 to -213.7 ps, TNS -1.4 to -12.2 ns, failing endpoints 85 to 516
   * - bench invariants
     - passed (894 s)

The whole ``signoff run`` (eight cores, beside the steps above and the global route of ``next-1``):

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, placement, structure, design, grid, equiv (6 of 6), crossings (9 of 9), bench (16 of 16), coverage, macros, gatesim (24 of 24), mutants; antenna not applicable
   * - pass, with a pending row to remove (removed after the run)
     - parasitics, corners, power, sdc, constrained, exceptions
   * - open
     - lvs: 1,724 shorts traced in the GDS, VDD to VSS among them
   * - open
     - electrical: 241 pins over the slew limit at SS, the worst on the ``scan_en`` tree (725.6 ps against 320 ps); 12 ``scan_in`` ports reach their first flop with no buffer, since ``buffer_ports`` skips inputs held by case analysis
   * - open
     - slack: ``func`` setup -199.3 ps at SS (``cmd_valid`` into ``u_write.wr_ready``, 73 endpoints, 1.26 ns in all), output setup -14.7 ps (``hd_data[0]``), ``func`` hold -1.0 ps at SS and -12.2 ps at FF (81 endpoints, SRAM write data), ``shift`` hold -34.2 ps at SS and -25.0 ps at FF (144 endpoints, ``scan_in`` into the first flops)
   * - open
     - ir: static drop 13.0% (81.8 mV) on VDD and 12.0% on VSS, worst at the link SRAMs, with the supplies fed over their M9 pin shapes
   * - open
     - clocks: 317 of 4,076 port registers more than 50 ps from the mean at SS (worst 85.4 ps, ``g_lane[0].u_lane.output_count[0]``), 4 at TT and FF; clock-pin slew 102.5 ps at TT against 60 ps on 13 pins
   * - open
     - routing: 34 of 37 rule items fail in the sign-off checker, 12,132 end-of-line keep-outs on M2 the most
   * - open
     - drc: 13 rules that stock blocks do not break, the most M4.AUX.3 (365), M4.S.1 (310) and M4.S.2 (214)
   * - not reported
     - rtl: still proving the final netlist against the RTL 115 minutes into the run, when the session's time for runs ended and the run was stopped


Because the run was stopped in its rtl check, it gave no verdict and ``--record`` wrote nothing: ``runs/signoff.csv`` is still the record of commit 60da9f4. The results above are the run's own lines, read from its log before it was stopped.
