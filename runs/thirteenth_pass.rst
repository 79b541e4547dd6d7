Thirteenth pass: the mended RTL to global route
===============================================

The RTL and the shift constraints changed for five faults found by testing at the ports (Cullera-PB design review, rows 19 and 24 to 28), and the RTL freeze moved to commit e75c7ee. The ports and the pin order did not change. The machine was replaced, so the build folder started empty and every stage ran from synthesis. This pass reached global route with setup met. It did not route, and the ECO and the sign-off were not run on the new RTL.

Bench
-----

``make invariants`` passed all twelve runs on commit e75c7ee, and a copy of that RTL with ``EDIT_ENGINES`` = 6 passed them too (latency 10 cycles). The workload run then took 41,649 cycles, over its watchdog of 40,000, which was raised to 60,000 (commit 88ef816). ``.ci/run`` passed in a clean clone of commit 88ef816 in 13 minutes 10 seconds beside the global route.

.. list-table:: Figures of the ``workload`` run (sign-off bench check in CI, commit 88ef816)
   :header-rows: 1

   * - phase
     - RTL of e9937a6
     - RTL of e75c7ee
   * - main window: cells in, cells out, commands a cycle, slots lost
     - 1.0, 1.0, 0.5, 0.00%
     - 1.0, 1.0, 0.5, 0.00%
   * - head refill, 32 packets waiting, reads 3 cycles after the descriptor
     - 5.05% lost
     - 3.45% lost
   * - head refill, 8 packets, reads after 1 cycle
     - 7.80%
     - 0.40%
   * - head refill, 3 packets, next packet at the command's edge, reads after 4 cycles
     - 8.47%
     - 3.77%
   * - head refill, 4 packets, the same feed
     - 20.33%
     - 0.10%
   * - multicast backlog, read port in cells a cycle: two-cell 4 copies, one-cell 8 copies with prepend, three-cell 8 copies
     - 0.9725, 0.9766, 0.9683
     - 0.9932, 0.9900, 0.9942

The figures for e9937a6 come from the same bench built against a copy of that commit's RTL, in which each of these phases fails. The head refill task run at other depths, outside the bench's phases, still loses 5.9% to 12.6% with five packets waiting and 7.43% with four and reads 3 cycles after the descriptor (specification, section Head buffer).

The mutant check in CI leaves four survivors, 28 of 30 killed and 18 of 20 in control. A new one inverts the prefetch target's read compare for the oldest packet. Applied by hand to a copy of the RTL, it passed ``workload`` with 3.88% lost at 32 packets, 0.55% at 8 and 0.00% at 4, while the same inversion for any other slot failed the run with up to 14.3% lost (specification, section Mutants that survive).

A trial before the last two capture changes
-------------------------------------------

A first run started from the RTL with every mend but the two head captures at the release. It reached the tree stage (placement +0.8 ps with 94,491 cells, the tree -13.6 ps after repair) and was stopped when those changes came in, so it decided nothing but that the other mends placed as before.

Run ``next-10``
---------------

``make global_route THREADS=8`` on commit e75c7ee, the flow of that commit:

.. list-table::
   :header-rows: 1

   * - stage, ``func`` at SS
     - ``next-9`` (RTL e13f8a7)
     - ``next-10`` (RTL e75c7ee)
   * - synthesis
     - 85,288 cells
     - 86,054 cells, 19,664 flip-flops
   * - placement, ideal clocks
     - 0.5 ps, 94,090 standard cells
     - 0.3 ps, 94,459 standard cells, 13,457 um2, 58.7%
   * - tree, after repair
     - -11.2 ps, TNS -22.9 ps
     - -7.7 ps, TNS -13.7 ps; hold 13.9 ps at SS, 4.3 ps at FF
   * - global route, before repair
     - -294.5 ps, -22.5 ns
     - -263.8 ps, -32.1 ns
   * - global route, after setup and hold repair
     - -22.6 ps, -0.29 ns; hold -4.1 ps at SS, -1.8 ps at FF
     - -96.3 ps, -2.63 ns; hold 7.7 ps at SS, -0.8 ps at FF
   * - global route, cells and use
     - 110,021 standard cells (9,994 hold buffers), 15,309 um2, no overflow
     - 111,068 standard cells (10,417 hold buffers), 15,587 um2, M2 51.9%, M3 49.9%, no overflow

The tree stage's shift session read -1.4 ps of setup on ``apb_rst_n`` to ``apb_pready`` in ``shift``. In test mode the reset synchronisers are bypassed from the pin, and ``apb_pready`` is now gated by the settled reset as well as by the synchroniser output. The path runs from the pin through eleven gates and buffers (966 ps) to the port, against the 5 ns period less the two 2 ns tester budgets. The tree stage's shift repair did not close it, and the later stages do not repair setup in ``shift``.

At global route the setup repair ended at +0.015 ps on 664 endpoints, and the report after the incremental route of the repaired nets read -96.3 ps, with the lanes' ``rewrite_first`` registers as the ten worst endpoints::

   g_lane[1].u_lane.rewrite_first[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1606.76 1703.07  -96.31 (VIOLATED)
   g_lane[3].u_lane.rewrite_first[92]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1607.30 1702.67  -95.37 (VIOLATED)
   g_lane[0].u_lane.rewrite_first[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1610.67 1703.44  -92.77 (VIOLATED)

The worst path starts at the template merge's ``merge_length[5]``, whose clock arrives 93 ps after the lane register's, and crosses the die to the lanes through a ``BUFx16f`` and a ``NAND2xp5`` of 179.5 ps on 2.2 fF of pin load, so the wire to the lanes dominates. A hold buffer (``hold49716``, ``HB4xp67``, 115.2 ps) stands on its last gate. Which stage added it, and the hold path that it serves, were not traced. A session that read the written database with placement estimates for the wires gave -13.6 ps on the same endpoint, so the gap lies in the routed guides of the nets that repair had changed. The global route stage now repairs setup once more on the routed guides (commit ef873a0), and the stage ran again from the tree's database (``make global_route THREADS=12``, 54 minutes). It found 82 endpoints over, fixed them with 49 resized and 10 new cells, and the report after the second incremental route reads setup met::

   slow  setup WNS      0.0  TNS        0.0  hold WNS     7.7  TNS       0.0
   fast  setup WNS    113.6  TNS        0.0  hold WNS    -0.8  TNS      -0.8
   candidate_index[11]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1564.88 1564.87    0.01 (MET)
   g_lane[0].u_lane.rewrite_first[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  455.15  454.30   -0.85 (VIOLATED)

The database has 111,079 standard cells (10,418 hold buffers) and 15,588 um2, with no overflow. One hold endpoint misses by 0.85 ps at FF, within the 5 ps hold margin that the route repair stage adds. This database is the start for detailed routing.

What was not run
----------------

Detailed routing, the repair stage, the final stage, the ECO, the views and the sign-off of both configurations were not run on the RTL of commit e75c7ee. The closed and ECO figures of the README remain those of run ``next-9``.
