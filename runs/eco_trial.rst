ECO trial: the kit update on run next-2
=======================================

The kit-update ECO (``make eco``, scripts under ``eco/``) was tried on the final database of run ``next-2``, the best routed database there is. That route is dirty (one router iteration, 31,644 violations in the router's report), so the trial is judged by the swap, the share of changed cells, the timing after repair under the updated RC and the extent of the incremental route, not by a clean routed result. The database, with the closed route's netlist, was copied into a build folder of its own, and the stages ran at three threads with the kit update written by ``make kit-update`` from the flow of commit 656d377::

   make build/cullera_pb/eco/8_repair.odb THREADS=3 -o build/cullera_pb/10_final.odb
   make build/cullera_pb/eco/9_route.odb THREADS=3 ECO_DRT_END_ITERATION=0 -o build/cullera_pb/10_final.odb
   make eco-share eco-banned ECO_DB=build/cullera_pb/eco/8_repair.odb -o build/cullera_pb/10_final.odb

``-o`` keeps make from rebuilding the copied database from its own inputs, which that folder does not hold. The router was given one iteration, as in the route of ``next-2``.

Sequence
--------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - extraction of the closed route with the updated rules (``eco/eco_extract.tcl``)
     - 121,587 nets, 1.5 minutes
   * - swap (``eco/eco_repair.tcl``)
     - 616 instances of 24 banned masters to the LVT cell of the same name, each equal to its SLVT twin in size, pin names and pin shapes
   * - repair in ``func``, both corners
     - ``repair_design``: 286 buffers in 216 nets, 44 resized; ``repair_timing -setup``: 568 resized (390 of them a Vt swap), 38 buffers, 72 pin swaps; hold: 159 buffers
   * - hold repair in ``shift``
     - 20 buffers
   * - legalisation
     - twice, with 117,474 unchanged cells locked; 1,752 and 1,772 cells placed, 22.5 um the largest move
   * - incremental global route
     - wires cleared on 1,941 nets whose pins changed or moved; every net keeps a guide
   * - detailed route (``eco/eco_route.tcl``)
     - stopped at 14.1 GB, see below
   * - fill, extraction, final timing, GDS and views
     - not run

Timing under the updated RC
---------------------------

Figures of the repair session, ``func`` mode, on the closed route's wires extracted with the updated rules; the nets that repair changed are estimated from placement with the updated layer RC, since they have no wires yet. The first row is the closed database in the same session setup, before the swap.

.. list-table::
   :header-rows: 1

   * - state
     - setup WNS at SS (ps)
     - setup TNS at SS (ns)
     - failing setup endpoints
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold TNS at FF (ns)
   * - closed database
     - -217.1
     - -30.06
     - 1,033
     - -19.5
     - -18.9
     - -1.49
   * - after the swap
     - -264.8
     - -39.84
     - 1,184
     - -19.5
     - -18.9
     - -1.48
   * - after repair
     - -255.6
     - -0.61
     - 5
     - 7.7
     - -4.0
     - -0.02

The closed database's row agrees with the what-if figures of ``next-2`` (-217.6 ps, -30.0 ns, 1,031 endpoints, ``flow/what_if.tcl`` with the slow views only). The swap alone costs 47.7 ps on the worst path. Repair recovers almost all of the total, but not the worst path, ``cmd_valid`` into ``u_write.wr_ready`` (-255.6 ps), which is the logic path of the frozen RTL under the pending row ``slack`` and on which repair found nothing more to size. The other four failing endpoints are ``u_rewrite.u_decode_clock_gate.u_cell/ENA`` (-73.6 ps), ``u_write.waiting_packets[4]`` (-44.6 ps) and two ``edit_head`` bits. Setup at FF reads 30.7 ps after repair. The remaining hold miss at FF is the link SRAM's ``wmask_in[40]`` (RSZ-0064), as in the flow's own global route. After its own repair, ``shift`` hold reads 7.7 ps at SS and 5.0 ps at FF. Slew misses at SS fell from 587 pins to 21 (worst 353.2 ps against 320 ps).

Changed cells
-------------

``eco/eco_share.py`` against the closed database's 118,034 standard cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - share
   * - added
     - 1,212
     - 1.03%
   * - removed
     - 0
     - 0.00%
   * - resized
     - 1,044
     - 0.88%
   * - moved
     - 0
     - 0.00%
   * - changed
     - 2,256
     - 1.91%

Of the resized cells, 484 still hold the LVT twin of their banned master, and the other 132 swapped cells were sized or swapped again by repair. Legalisation moved 91 of the resized cells and no other start cell. ``eco/eco_banned.py`` finds no banned instance in the repaired database.

``signoff run signoff/cullera_pb_eco.toml --only frozen,placement,goals -D eco=8_repair -j 3`` (output folder ``build/signoff/eco_frozen``) compared the repaired database with the closed one. Logic, ports, clock tree, pins, pin order and outline showed no change. Placement failed on the 91 moved cells before they were listed under ``except``, and passed with them (8 of 8 items). The frozen figures are 1,212 added, 0 removed, 1,044 resized, 91 moved and 2,686 nets rerouted, so ``eco_changed_pct`` reads 1.99% against the goal of 15%. The locked bench goals reported an error in that run because ``--only`` measures no bench figure, and ``lock`` had no locked copy beside the checkout to compare (N/A).

Detailed route
--------------

The router took the repaired database with 3,898 nets unwired, the 1,941 cleared by the ECO among them, and every net with a guide. Its track assignment covered the guides of the whole design, as in the full route of ``next-2``::

   [INFO DRT-0184] Done with 557936 vertical wires in 12 frboxes and 423246 horizontal wires in 8 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.

The full route of ``next-2`` lists 555,366 and 421,923 there. In the first optimisation iteration the session's memory rose about 1 GB a minute, from about 5 GB when the iteration began to 14.1 GB nine minutes later (13 minutes into the session), without reaching the iteration's first 10% mark, and the session was stopped there. It was read every 10 seconds and stopped above 13.8 GB, so the last reading overshot the 14 GB ceiling by 0.1 GB. The router's marker warnings in that time named eight nets, none of them cleared by the ECO. A second attempt on the database of the second repair run behaved the same: the same track assignment (557,940 and 423,251 wires), no marker warning, and 13.85 GB after 15 minutes without the first 10% mark, when it was stopped. The router therefore takes up the whole design on this route, and the ECO ends here at the incremental global route, in ``build/cullera_pb/eco/8_repair.odb``.

Extraction and the stored wires
-------------------------------

In the first run of the repair stage, extraction ran in the repair session before the database was written. Against the closed database, 76,201 nets that the ECO never touched came out with different wires, each shorter by 5 dbu (``_000001_``: 698 to 693), and the frozen comparison counted 79,092 rerouted nets. Extraction therefore runs in a session of its own (``eco/eco_extract.tcl``) that writes no database, as the flow's final stage writes its database before it extracts. The second run of the repair stage gave the same swaps, repairs and figures as the first, and every wire that it kept equals the closed database's: 118,815 nets are unchanged, and 2,686 have no wire, the 1,941 cleared by the ECO's comparison of pin places and 745 more that the repair commands left without one. The figures above come from the second run.

Checks seen to fail
-------------------

``tests/cases/make_bad_eco.py`` wrote two copies of the repaired database. With one ``NAND2xp33_ASAP7_75t_L`` put back to ``NAND2xp33_ASAP7_75t_SL``, ``eco/eco_banned.py`` printed ``FAIL  1 banned instances`` and exited with 1. With every sixth standard cell moved by one site, ``eco/eco_share.py`` read 18.42% changed and exited with 1. The closed database itself fails ``eco/eco_banned.py`` with its 616 banned instances. ``signoff run signoff/cullera_pb_eco.toml --only faults -D eco=8_repair -j 2`` (folder ``build/signoff/eco_faults``) planted both copies through the configuration's ``[[fault]]`` entries: each check passed on a clean copy and failed on its fault (2 of 2 items).

Not run
-------

The detailed route of the changed nets did not finish, so fill, extraction of the ECO database, its final timing, GDS and views, and the share and banned counts on a final ECO database were not made; nor was a whole ``signoff run`` on ``signoff/cullera_pb_eco.toml``. Slack on extracted wires of the changed nets is not measured.
