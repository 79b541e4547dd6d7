Sixth pass: the RTL of commit 75eae6f, the SRAM clock, and a logged route
=========================================================================

The machine was replaced before this pass, so every database of the earlier runs was gone and the pass started from synthesis. Run ``next-5`` takes the RTL of commit 75eae6f, whose writer no longer decides ``wr_ready`` from this cycle's command, with the flow of run ``next-4`` (commit 9a23a64), at eight threads. Run ``next-6`` differs only in the feed of the SRAM clock buffers (commit 6db5fc2) and continues from ``next-5``'s placement. Its global-route database went to detailed routing alone at twelve threads, with a database written after every router iteration.

Synthesis and placement
-----------------------

Synthesis gives 85,310 instances with the macros (85,288 standard cells) against 84,677 for the RTL of commit 2f3675f. Placement reads the same as the placement of this RTL with the flow of commit 656d377 in the previous pass (-0.2 ps, 94,404 cells), which shows that the flow repeats at a fixed thread count::

   worst setup slack -0.2 ps, total negative slack -0.2 ps
   standard cells 94404, SLVT 0.5% (at most 35%), banned by the kit update 131 (0.14%)
   cell area 13284 um2, macro area 26707 um2, core 68439 um2, utilisation 58.4%

The setup that runs lost between placement and the tree stage came mostly from the ports. ``next-4`` went from +1.4 ps at placement to -55.6 ps after the tree with ``cmd_valid`` into ``u_write.wr_ready`` worst, and ``next-5`` from -0.2 ps to -8.2 ps.

The SRAM clock
--------------

The tree stage of ``next-5`` inserted 10,143 hold cells, and hold at FF before repair was -88.3 ps at a data SRAM's write data (``g_lane[3].u_lane.g_bank[1].u_data.u_macro/wd_in[28]``). The tree report gives the cause::

   Clock clk
     518.8 source latency g_lane[3].u_lane.address_q[12]$_DFF_P_/CLK ^
    -688.5 target latency g_lane[3].u_lane.g_bank[1].u_data.u_macro/clk ^
   ...
    -227.2 hold skew

The SRAM is clocked 170 ps after the register that drives its address. Its clock comes through a pair of BUFx8 buffers, one beside the nearest register leaf and one at the SRAM's pins, fed from the net two levels above that leaf. Several pairs run 100 to 160 um from the leaf to the pins. ``CTS_MACRO_LEVEL`` 4 feeds the pairs from the top of the register tree instead (``clknet_1_*_1_clk_regs``), and run ``next-6`` built its tree so from ``next-5``'s placement:

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - ``next-5``
     - ``next-6``
   * - hold at FF before repair (ps)
     - -88.3, SRAM ``wd_in``
     - -74.5, ``u_rewrite.datapath_edits[69]``
   * - hold cells
     - 10,143
     - 8,543
   * - standard cells
     - 109,795
     - 108,457
   * - ``func`` setup at SS, WNS (ps) and TNS (ns)
     - -8.2, -0.09
     - -3.9, -0.01
   * - ``func`` hold at FF (ps)
     - 4.3
     - 4.3

The worst hold skew is now from a link SRAM's read clock to a register (-191.2 ps), where the SRAM's clock-to-output covers it. Hold repair no longer starts at the SRAM inputs, and 1,600 hold cells fewer were needed.

Global route
------------

Both runs routed globally without overflow (M2 at 52.6% and 52.7% of its resource, 1,687 mm and 1,686 mm of wire):

.. list-table::
   :header-rows: 1

   * - after global route
     - ``next-4`` (RTL 2f3675f)
     - ``next-5``
     - ``next-6``
   * - ``func`` setup at SS, WNS (ps) and TNS (ns)
     - -43.8, -0.23
     - -107.9, -0.75
     - -52.6, -0.33
   * - ``func`` hold at SS and FF (ps)
     - 9.0, 4.6
     - 10.8, -1.5
     - 8.1, 1.5
   * - ``shift`` hold at SS and FF (ps)
     - 9.0, 5.0
     - 10.8, 4.3
     - 8.1, -3.6
   * - standard cells
     - 111,686
     - 111,850
     - 110,493
   * - hold cells
     - 11,258
     - 11,447
     - 9,813
   * - pins over the slew limit at SS
     - 3
     - 10
     - 7

In ``next-5`` the worst path (-107.9 ps) runs from ``u_rewrite.u_datapath.fine_length[2]``, clocked at 722.8 ps, to ``u_template_merge.head[14]``, clocked at 585.4 ps, so 137 ps of it is clock skew. The late register sits on the gated clock ``coarse_clk``, and the leaf buffers of that clock are over the slew limit (366 ps at ``clkbuf_leaf_53_u_rewrite.u_datapath.coarse_clk/A``). That leaf net is driven by a BUFx12f 139 um away (x = 245.6 um against 106.7 um), which has 11 leaf buffers spread over that span. The tree builder's estimate at the tree stage uses M5's resistance, and the global route puts the clock on M4 to M7, so the long branch is slower than the tree stage expected. In ``next-6`` the worst endpoint is the enable of the edit clock gate (-52.6 ps), then ``edit_head[254]`` and ``u_write.wr_ready`` (-28.1 ps), and the ``coarse_clk`` leaves are still over the limit at 342 ps. The one ``shift`` hold miss at FF (-3.6 ps, 18.1 ps in all) is left to the repair after detailed routing.

Buffers along long clock branches
---------------------------------

A trial tree, built from the same placement with ``-distance_between_buffers 60`` (um) added to the tree builder, so that no branch of the tree runs more than 60 um without a buffer, gave at the tree stage:

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - ``next-6``
     - trial
   * - hold cells
     - 8,543
     - 7,253
   * - standard cells
     - 108,457
     - 107,107
   * - ``func`` setup at SS, WNS (ps) and TNS (ns)
     - -3.9, -0.01
     - -13.3, -0.02
   * - ``func`` hold at FF (ps)
     - 4.3
     - 2.0
   * - pins over the slew limit
     - 2
     - 0

Its global route ran at three threads beside the detailed route of ``next-6``. Before repair it read -148.9 ps and 30.4 ns of endpoint TNS on 951 endpoints with 345 slew misses, against -186.4 ps, 32.2 ns, 1,027 endpoints and 406 slew misses in ``next-6`` (the worst endpoint is the edit clock gate's enable in both). A memory guard stopped it when the detailed route's first iteration peaked at 39.8 GB, to keep that route alive, so its figures after repair are missing. The change is not in the flow yet. It needs one global route of its own, and the ``coarse_clk`` branch in particular has to be read there.

Detailed route
--------------

``make route THREADS=12 ROUTE_KEEP_VIOLATIONS=1`` started from ``next-6``'s global-route database at 16:23 with nothing else heavy beside it (the trial's global route at three threads until 17:25). The router wrote a database after each iteration, and ``scripts/route_iterations.py`` read the table below from its log. Peak memory is the router's own figure in GB of 1,024 MB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - elapsed
     - peak memory (GB)
   * - 0
     - 34,760
     - 52:57
     - 38.9
   * - 1
     - 3,737
     - 1:12:10
     - 42.3
   * - 2
     - 1,999
     - 41:18
     - 42.3

The first iteration ended like those of ``next-2`` (36,129) and ``next-3`` (38,413), with M2 the most (end-of-line keep-out 10,932, recheck 4,746, short 2,204, end-of-line 1,816). No earlier run had gone further, and the second iteration removed 89% of them and the third another 47%::

   [INFO DRT-0199]   Number of violations = 3737.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    136      0     63      0      7      0      4      0
   EOL                  0    287      0     50      0     67      0      4      0      0      0      0
   Metal Spacing        0     82      0    307      0    114      0     15      0      2      0      1
   Recheck              4    311      0    217      0     19      0      0      0      0      0      0
   Short                0     95      3    147      0     54      0      4      0      0      0      0
   eolKeepOut           0   1278      0    155      0    293      0     18      0      0      0      0
   [INFO DRT-0267] cpu time = 13:39:23, elapsed time = 01:12:10, memory = 38464.32 (MB), peak = 43277.99 (MB)

After it, 2,053 violations lie on M2, 876 on M3 and 547 on M4, and 355 shorts are left. After the third, 1,058 lie on M2, 477 on M3 and 302 on M4, with 164 shorts::

   [INFO DRT-0199]   Number of violations = 1999.
   [INFO DRT-0267] cpu time = 07:38:38, elapsed time = 00:41:18, memory = 37327.20 (MB), peak = 43277.99 (MB)

The route therefore converges, but slowly in time: the second iteration still swept the whole die and took longer than the first, and the third took 41 minutes. At this pace, with the count about halving in each 40-minute iteration, a route to zero would need several more hours, and the router's peak of 42.3 GB leaves no room for a second heavy job on this machine. The route was stopped after the third iteration, unfinished, and the database of that iteration (``drt_iter2.odb``) is the last one written. A route cannot be resumed from it (runs/fifth_pass.rst, section Resuming a route).

Not run
-------

The route did not finish, so fill, extraction, sign-off timing, DRC, LVS, the static drop on the current grid, the scan shift simulation, the four-state simulation, the what-if timing and the ECO were not run on this pass. The buffer-distance trial has no repaired global route.
