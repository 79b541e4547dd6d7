Fifth pass: the router's misses by cell, and run next-4
=======================================================

The first-iteration routes of runs ``next-2`` and ``next-3`` left about 32,000 violations each, and one router iteration takes about an hour at 38 to 40 GB on this design. Before another route, the saved route of ``next-3`` served three questions: whether the router can carry on from a routed database, where its violations sit, and where its memory goes. The answers set the flow of run ``next-4``.

Resuming a route
----------------

``detailed_route`` was started on ``next-3``'s one-iteration database (``9_route.odb``) at ten threads, with ``-droute_end_iter 2``. It did not carry on from the wires. Track assignment ran again on the same guides (``Done with 543104 vertical wires in 12 frboxes``, as in the first route), the 0th iteration began again, and after about six minutes it reported::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.g_output\[1\].entry\[96\]$_DFF_P_/D does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:05:47, memory = 21332.99 (MB).

The first route had reached 10% at 5:40 with 15.7 GB, also with no violation counted, so the second start routes from the guides again and holds the old wires beside the new ones. The installed router has no mode that reroutes only the marked regions of a routed database, so a route cannot be carried across sessions in steps. It must run in one session, and the flow now writes a database after each iteration (``detailed_route_debug -snapshot_dir``) so that the last finished iteration survives a stopped run. The trial was stopped there.

The conclusion of this section is wrong, as the eighth pass found (runs/eighth_pass.rst, section Routing in steps). The router keeps every net that already has wires through its first three iterations, which run in its incremental ripup mode, and only nets without wires are routed there. Those iterations still visit every region of the die, which is why this start looked like the first route. A routed database can therefore be carried on: one such sweep finds the markers, and the router's later iterations, which work on marked regions only, can be run after it with ``detailed_route -single_step_dr`` and ``drt::step_dr``.

Where the violations sit
------------------------

Each marker of the router's report was matched to the standard cells under its centre (M1 to V2 markers only). The rate per instance separates the masters sharply, the same way in both runs:

.. list-table::
   :header-rows: 1

   * - master
     - instances (next-3)
     - markers per instance, next-3
     - markers per instance, next-2
   * - AOI221xp5
     - 91
     - 1.44
     - 1.41
   * - OAI221xp5
     - 994
     - 1.28
     - 1.29
   * - OAI222xp33
     - 1,072
     - 1.04
     - 1.03
   * - A2O1A1Ixp33
     - 1,628
     - 0.96
     - 1.02
   * - OA222x2
     - 44
     - 1.00
     - not counted
   * - OAI32xp33
     - 45
     - 0.96
     - not counted
   * - O2A1O1Ixp33
     - 1,394
     - 0.70
     - 0.67
   * - OAI22xp33, OAI211xp5, AOI211xp5
     - 4,247
     - 0.40 to 0.46
     - 0.37 to 0.42
   * - OAI21xp5
     - 6,925
     - 0.30
     - 0.28
   * - SDFHx1 (scan flop)
     - 18,995
     - 0.22
     - 0.20
   * - BUFx2, NAND2xp33, NOR2xp33, INVxp33, HB4xp67
     - 34,392
     - 0.02 to 0.04
     - 0.02 to 0.04

The seven masters at 0.7 and above are 5,307 instances in ``next-3`` (39 of them A2O1A1Ixp33 in SLVT), 5% of the cells, and 5,199 markers touch them, 16% of the 32,966. A marker that touches two cells counts for both. Their pins are M1 shapes that the router can reach only across the M2 end-of-line keep-out of its neighbours' wires. By height, the markers follow the cells, with 30 to 36 markers per 100 cells in the lowest 80 um, where the lanes' registers and steering meet the pin field, against 19 to 24 between 80 and 120 um. The pin-access summary has no pin without an access point (``#stdCellPinNoAp = 0`` of 377,736 pins, 774 unique instance patterns).

Memory
------

The router holds 2.7 GB when its 0th iteration starts and grows to 37 GB as the iteration proceeds (15.7 GB at 10%, 24.9 GB at 20%, 37.0 GB at 100% in ``next-3`` at twelve threads). A start with ``MALLOC_ARENA_MAX=2`` grew the same way (15.8 GB at 10%, 24.9 GB at 20%), so the memory is the router's own data for the routed part of the design and not the allocator's per-thread arenas. Ten threads (``next-2``) peaked at 38.8 GB and twelve at 39.8 GB, so the thread count moves it little.

Run next-4
----------

Run ``next-4`` takes the flow of commit d8ba861 from synthesis on, at eight threads, with the RTL of commit 2f3675f:

- the seven masters above are left out of synthesis and of every repair (``POOR_ACCESS`` in ``flow/flow.mk``);
- clock balancing uses BUFx12f, the cell of the tree builder's own delay chains on the ungated root, instead of BUFx4 (``CTS_BALANCE_BUFFER``);
- global route mends slew and capacitance with a 20% margin, and again after its hold repair (``SLEW_MARGIN``);
- the floorplan keeps the frozen core of 330.048 x 207.36 um instead of sizing it from the netlist.

Synthesis gives 84,677 cells (``next-2`` and ``next-3``: 82,053) at 54.2% of the frozen core. Placement reads +1.4 ps at SS with 94,332 cells (``next-3``: -79.2 ps, 92,410), and 171 instances (0.18%) that the kit update would ban. At the tree stage, balancing with BUFx12f took 2,017 buffers against 1,149 and left the registers' 1-99% spread at SS at 19.0 ps against 33.9 ps::

   balance leaves round 2, 32 leaves delayed: 18805 registers, mean 548.6 ps, 1-99% spread 19.0 ps, target 552.4 ps
   func, after repair
   slow  setup WNS    -55.6  TNS     -956.4  hold WNS     5.6  TNS       0.0
   fast  setup WNS    128.3  TNS        0.0  hold WNS     1.9  TNS       0.0
   shift, after its hold repair
   slow  setup WNS    256.5  TNS        0.0  hold WNS     5.6  TNS       0.0
   fast  setup WNS    552.6  TNS        0.0  hold WNS     4.1  TNS       0.0

Hold at FF before repair was the same as in ``next-3`` (-87.3 ps against -88.2 ps after balancing), and the tree stage's database holds 10,315 hold cells against 9,823. Like cells on both sides of the tree therefore did not cut the hold cells, and the cause reasoned in the fourth pass is not the main one. Most hold repair still starts at the data SRAMs' inputs (the worst endpoint before repair is ``g_lane[2].u_lane.g_bank[0].u_data.u_macro/wd_in[0]`` at -92.4 ps).

Global routing left no overflow (M2 at 51.9% of its resource, M3 50.6%), with 1,652 mm of wire (``next-3``: 1,694 mm). Before repair it read -210.0 ps and -38.0 ns at SS and hold -93.6 ps at FF (``next-3``: -264.3 ps, -66.1 ns, -70.9 ps). After repair::

   func, global route parasitics
   slow  setup WNS    -43.8  TNS     -225.6  hold WNS     9.0  TNS       0.0
   fast  setup WNS    128.7  TNS        0.0  hold WNS     4.6  TNS       0.0
   shift, after its hold repair
   slow  hold WNS     9.0  TNS       0.0
   fast  hold WNS     5.0  TNS       0.0

with 111,686 standard cells, 11,258 of them hold cells (``next-3``: 108,820 and 11,741). The two worst endpoints are ``u_write.wr_ready`` (-43.8 ps) and ``u_write.waiting_packets[5]`` (-37.4 ps), both from ``cmd_valid``, and then ``g_lane[0].u_lane.rewrite_first[42]`` at -16.9 ps. Three pins are over the slew limit, at 324 ps, all inputs of leaf buffers of the gated clock ``u_rewrite.u_datapath.ttl_clk`` (``next-3``: 40 logic pins up to 342 ps).

Its detailed route started at twelve threads and reached 30% of the first iteration in 8 minutes 47 seconds, with 8,238 violations counted by then (10% at 3:16 and 15.6 GB, 20% at 5:10). The machine was then replaced, which ended the run and removed every database of ``next-4``, so its route gives no per-iteration figures. Runs ``next-5`` and ``next-6`` (runs/sixth_pass.rst) start again from synthesis.

Grid D at the current power
---------------------------

The drop check of the current limits (1.1 mW added to each data SRAM, nothing to the others) ran on the copy of ``next-2``'s final database with grid D drawn in (``signoff run --only ir -D layout=exp_gridD``, 2,101 s)::

   drop/VDD  1.1757 % (at most 2), 7.41 mV at wire65698 (169.452, 56.97)
   drop/VSS  1.7665 % (at most 2), 11.1 mV at clkbuf_macro_3_1 (169.344, 56.7)

against 1.43% and 1.85% at the former limits. The check failed only on the pending row, which it finds without a miss under it. The grid has still not been judged on a run routed with it.
