Runs
====

Each run below is one pass of the flow, with a row for each stage that it reached. Runs without a commit were made on the working tree while the RTL changed and are kept for what they decided. WNS and TNS are setup slack at SS in ``func``: with ideal clocks and placement parasitics up to placement, with the built tree after it, and with global-route parasitics at global route, and with extracted parasitics at the final stage. The ECO rows are timed under the updated kit's RC, with the closed route's extracted parasitics and the changed nets estimated from placement. Hold is the worst hold slack at FF in ``func``. Cells count standard cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - place-1
     - working tree, 4 engines
     - placement
     - -307.3
     - -458.4
     - not measured
     - not measured
     - not measured
     - 90,764
     - 12,877
     - place_first.rst
   * - place-2
     - working tree, 4 engines
     - placement
     - -415.5
     - -109.8
     - not measured
     - not measured
     - not measured
     - 99,266
     - 13,634
     - place_first.rst
   * - place-3
     - working tree, 2 engines
     - placement
     - -50.9
     - -92.1
     - not measured
     - not measured
     - not measured
     - 96,795
     - 13,415
     - place_first.rst
   * - place-final
     - c2b013d
     - placement
     - -41.3
     - -57.4
     - not measured
     - not measured
     - not measured
     - 96,673
     - 13,435
     - place_final.rst
   * - place-sdc
     - working tree before 43f6bdc
     - placement, ``scan_en`` held at 0 in ``func``
     - -58.4
     - -1.1
     - not measured
     - not measured
     - not measured
     - 99,106
     - 13,653
     - full_pass.rst
   * - full-1
     - 43f6bdc (RTL), 808093f (flow)
     - placement, chains stitched
     - -76.2
     - -1.3
     - not measured
     - not measured
     - not measured
     - 99,257
     - 13,667
     - full_pass.rst
   * - full-1
     - 43f6bdc, 808093f
     - clock tree
     - -119.9
     - -2.9
     - -55.1 (5.0 in ``shift``)
     - not measured
     - not measured
     - not recorded
     - not recorded
     - full_pass.rst
   * - full-1
     - 43f6bdc, 808093f
     - global route
     - -117.7
     - -17.3
     - -21.8
     - 0
     - not measured
     - 119,441
     - 16,071
     - full_pass.rst
   * - full-1
     - 43f6bdc, 808093f
     - detailed route, stopped in the second iteration
     - not measured
     - not measured
     - not measured
     - 0
     - 68,302 after the first iteration
     - 119,441
     - 16,071
     - full_pass.rst
   * - place-pad2
     - working tree after 83a0da0, global placement padded by two sites
     - placement
     - -400.2
     - -197.2
     - not measured
     - not measured
     - not measured
     - 102,088
     - 13,937
     - second_pass.rst
   * - full-2a
     - 2f3675f (RTL), 83a0da0 (flow)
     - placement
     - -2.6
     - -0.003
     - not measured
     - not measured
     - not measured
     - 99,579
     - 13,687
     - second_pass.rst
   * - full-2a
     - 2f3675f, 83a0da0
     - clock tree
     - -141.8
     - -1.4
     - -53.8 (4.7 in ``shift``)
     - not measured
     - not measured
     - not recorded
     - not recorded
     - second_pass.rst
   * - full-2
     - 2f3675f, 83a0da0 with ``GPL_PADDING=2 GPL_TIMING_DRIVEN=1`` (the settings of 54a864a)
     - placement
     - -130.0
     - -0.1
     - not measured
     - not measured
     - not measured
     - 92,136
     - 13,204
     - second_pass.rst
   * - full-2
     - 2f3675f, as above
     - clock tree
     - -141.1
     - -6.0
     - -71.6 (4.8 in ``shift``)
     - not measured
     - not measured
     - not recorded
     - not recorded
     - second_pass.rst
   * - full-2
     - 2f3675f, 54a864a
     - global route
     - -260.7
     - -1.1
     - -10.6
     - 0
     - not measured
     - 117,763
     - 16,169
     - second_pass.rst
   * - full-2
     - 2f3675f, 54a864a
     - detailed route, stopped after the first iteration
     - not measured
     - not measured
     - not measured
     - 0
     - 35,854 after the first iteration
     - 117,763
     - 16,169
     - second_pass.rst
   * - full-2
     - 2f3675f, 54a864a with ``DRT_END_ITERATION=0 ROUTE_KEEP_VIOLATIONS=1``
     - detailed route (first iteration only), fill, extraction, GDS
     - -198.4 (extracted)
     - -1.3
     - -12.2 (-19.0 in ``shift``)
     - 0
     - 31,269 in the router's report (35,854 at the iteration's end)
     - 117,763
     - 16,169
     - second_pass.rst
   * - next-1
     - 2f3675f, 20ae1cf (chain ends, clock balancing)
     - clock tree
     - -212.1
     - -0.6
     - -13.4 (SS -6.7)
     - not measured
     - not measured
     - not recorded
     - not recorded
     - clock_balance.rst
   * - next-1
     - 2f3675f, 20ae1cf
     - global route
     - -233.2
     - -1.1
     - -5.7
     - 0
     - not measured
     - 118,282
     - 16,251
     - clock_balance.rst
   * - next-1
     - 2f3675f, 20ae1cf
     - detailed route, first iteration (``DRT_END_ITERATION=0``)
     - not measured
     - not measured
     - not measured
     - 0
     - 30,996 in the router's report (35,022 at the iteration's end)
     - 118,282
     - 16,251
     - third_pass.rst
   * - next-1
     - 2f3675f, 20ae1cf
     - fill, extraction, GDS
     - -222.8 (extracted)
     - -1.3
     - -19.7 (-19.7 in ``shift``)
     - 0
     - 30,996 in the router's report
     - 118,282
     - 16,251
     - third_pass.rst
   * - next-2
     - 2f3675f, 52fd96f (test input buffers and trees, denser grid)
     - placement
     - -117.1
     - -0.1
     - not measured
     - not measured
     - not measured
     - 92,266
     - 13,220
     - third_pass.rst
   * - next-2
     - 2f3675f, 52fd96f
     - clock tree
     - -182.6
     - -0.3
     - -27.6 (SS -45.0)
     - not measured
     - not measured
     - not recorded
     - not recorded
     - third_pass.rst
   * - next-2
     - 2f3675f, d0c2914 (shift hold at global route)
     - global route
     - -204.7
     - -1.1
     - -12.9
     - 0
     - not measured
     - 118,034
     - not recorded
     - third_pass.rst
   * - next-2
     - 2f3675f, d0c2914
     - detailed route, first iteration (``DRT_END_ITERATION=0``, ten threads)
     - not measured
     - not measured
     - not measured
     - 0
     - 31,644 in the router's report (36,129 at the iteration's end)
     - 118,034
     - not recorded
     - third_pass.rst
   * - next-2
     - 2f3675f, d0c2914
     - fill, extraction, GDS
     - -179.2 (extracted)
     - -2.5
     - -12.8 (-15.0 in ``shift``)
     - 0
     - 31,644 in the router's report
     - 118,034
     - not recorded
     - third_pass.rst
   * - next-2
     - f52cfce (``make signoff``)
     - whole ``signoff run``: SIGNOFF OPEN
     - -178.8 (sign-off, extracted)
     - -2.5
     - -12.8 (-15.0 in ``shift``)
     - 0
     - 25,168 markers in the sign-off checker
     - 118,034
     - 15,928
     - fourth_pass.rst
   * - next-3
     - 2f3675f, 5715b5a (scan reorder, grid, six threads)
     - placement
     - -79.2
     - -0.1
     - not measured
     - not measured
     - not measured
     - 92,410
     - 13,233
     - fourth_pass.rst
   * - next-3
     - 2f3675f, 5715b5a
     - clock tree
     - -162.9
     - -0.2
     - 3.4 (SS 5.5; ``shift`` 5.0)
     - not measured
     - not measured
     - 106,681
     - not recorded
     - fourth_pass.rst
   * - next-3
     - 2f3675f, 5715b5a
     - global route
     - -165.1
     - -0.5
     - -2.1
     - 0
     - not measured
     - 108,820
     - not recorded
     - fourth_pass.rst
   * - next-3
     - 2f3675f, 5715b5a
     - detailed route, first iteration (``DRT_END_ITERATION=0``, twelve threads)
     - not measured
     - not measured
     - not measured
     - 0
     - 32,966 in the router's report (38,413 at the iteration's end)
     - 108,820
     - not recorded
     - fourth_pass.rst
   * - next-4
     - 2f3675f, d8ba861 (frozen outline, seven gates left out, BUFx12f balancing, slew margin; eight threads)
     - placement
     - 1.4
     - 0.0
     - not measured
     - not measured
     - not measured
     - 94,332
     - 13,272
     - fifth_pass.rst
   * - next-4
     - 2f3675f, d8ba861
     - clock tree
     - -55.6
     - -1.0
     - 1.9 (SS 5.6; ``shift`` 4.1)
     - not measured
     - not measured
     - 109,875
     - 15,234
     - fifth_pass.rst
   * - next-4
     - 2f3675f, d8ba861
     - global route
     - -43.8
     - -0.2
     - 4.6 (SS 9.0; ``shift`` 5.0)
     - 0
     - not measured
     - 111,686
     - 15,426
     - fifth_pass.rst
   * - next-5
     - 75eae6f, 9a23a64
     - placement
     - -0.2
     - -0.0
     - not measured
     - not measured
     - not measured
     - 94,404
     - 13,284
     - sixth_pass.rst
   * - next-5
     - 75eae6f, 9a23a64
     - clock tree
     - -8.2
     - -0.1
     - 4.3 (SS 8.6; ``shift`` 5.0)
     - not measured
     - not measured
     - 109,795
     - 15,239
     - sixth_pass.rst
   * - next-5
     - 75eae6f, 9a23a64
     - global route
     - -107.9
     - -0.8
     - -1.5 (SS 10.8; ``shift`` 4.3)
     - 0
     - not measured
     - 111,850
     - 15,467
     - sixth_pass.rst
   * - next-6
     - 75eae6f, 6db5fc2
     - clock tree
     - -3.9
     - -0.0
     - 4.3 (SS 6.8; ``shift`` 4.5)
     - not measured
     - not measured
     - 108,457
     - 15,146
     - sixth_pass.rst
   * - next-6
     - 75eae6f, 6db5fc2
     - global route
     - -52.6
     - -0.3
     - 1.5 (SS 8.1; ``shift`` -3.6)
     - 0
     - not measured
     - 110,493
     - 15,375
     - sixth_pass.rst
   * - buffer-distance trial
     - 75eae6f, 6db5fc2 with a tree buffer every 60 um
     - clock tree
     - -13.3
     - -0.0
     - 2.0 (SS 5.0; ``shift`` 5.0)
     - not measured
     - not measured
     - 107,107
     - 15,045
     - sixth_pass.rst
   * - next-6
     - 75eae6f, 6db5fc2
     - detailed route, stopped after three router iterations
     - not measured
     - not measured
     - not measured
     - 0
     - 1,999 router violations
     - 110,493
     - 15,375
     - sixth_pass.rst
   * - next-6, route again
     - 75eae6f, 6db5fc2
     - detailed route, stopped in the second router iteration
     - not measured
     - not measured
     - not measured
     - 0
     - 34,760 router violations after the first iteration
     - 110,493
     - 15,375
     - seventh_pass.rst
   * - next-6, final
     - 75eae6f, 6db5fc2
     - fill, extraction and GDS on the third iteration's route
     - -57.3
     - -0.7
     - -8.0 (SS -8.4; ``shift`` -8.0)
     - 0
     - 1,999 router violations
     - 110,493
     - 15,375
     - seventh_pass.rst
   * - next-6, ECO
     - 75eae6f, 6db5fc2
     - ECO swap, repair and incremental global route, updated kit
     - -86.5
     - -2.7
     - 5.0 (SS 5.1; ``shift`` 5.0)
     - 0
     - not measured
     - 111,350
     - not measured
     - seventh_pass.rst
   * - buffer-distance trial
     - 75eae6f, 6db5fc2 with a tree buffer every 60 um
     - global route
     - -62.9
     - -0.3
     - 3.7 (SS -8.6; ``shift`` 5.0)
     - 0
     - not measured
     - not counted
     - not counted
     - seventh_pass.rst
   * - next-6, route steps
     - 75eae6f, 3ad607c
     - the router's iterations 3 to 5 in steps on the third iteration's route
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations
     - 110,493
     - 15,375
     - eighth_pass.rst
   * - next-6, final, clean route
     - 75eae6f, 3ad607c
     - fill, extraction and GDS on the clean route
     - -57.5
     - -0.7
     - -8.1 (SS -7.9; ``shift`` -8.1)
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 110,493
     - 15,375
     - eighth_pass.rst
   * - next-6, ECO on the clean route
     - 75eae6f, 3ad607c
     - ECO swap, repair and incremental global route, updated kit
     - -88.3
     - -2.7
     - 5.0 (SS 5.1; ``shift`` 5.0)
     - 0
     - not measured
     - 111,369
     - not measured
     - eighth_pass.rst
   * - next-6, route repair
     - 75eae6f, e933203
     - repair stage on the extracted clean route (detailed route of the cleared nets not run)
     - -48.6
     - -0.05
     - 5.0 (SS 5.0; ``shift`` 5.0)
     - 0
     - not measured
     - not counted
     - not counted
     - ninth_pass.rst
   * - next-7
     - da04214 (four edit gates, withdrawn), e933203
     - placement
     - 1.3
     - 0.0
     - not measured
     - not measured
     - not measured
     - 95,515
     - 13,370
     - ninth_pass.rst
   * - next-7
     - da04214 (four edit gates, withdrawn), e933203
     - clock tree
     - -34.4
     - -0.6
     - 4.2 (SS 6.2; ``shift`` 5.0)
     - not measured
     - not measured
     - not counted
     - not counted
     - ninth_pass.rst
   * - next-7
     - da04214 (four edit gates, withdrawn), e933203
     - global route
     - -124.4
     - -6.0
     - -12.6 (SS 11.1; ``shift`` 4.4)
     - 0
     - not measured
     - 113,775
     - 15,645
     - ninth_pass.rst
   * - frozen-9
     - 75eae6f, e13f8a7
     - placement
     - -0.2
     - 0.0
     - not measured
     - not measured
     - not measured
     - 94,404
     - 13,284
     - tenth_pass.rst
   * - frozen-9
     - 75eae6f, e13f8a7
     - clock tree
     - -3.9
     - -0.0
     - 4.3 (SS 6.8; ``shift`` 4.5)
     - not measured
     - not measured
     - not counted
     - not counted
     - tenth_pass.rst
   * - frozen-9
     - 75eae6f, e13f8a7
     - global route
     - -148.6
     - -1.7
     - 3.2 (SS 2.3; ``shift`` 3.3)
     - 0
     - not measured
     - 111,317
     - 15,463
     - tenth_pass.rst
   * - next-9
     - e13f8a7
     - placement
     - 0.5
     - 0.0
     - not measured
     - not measured
     - not measured
     - 94,090
     - 13,264
     - tenth_pass.rst
   * - next-9
     - e13f8a7
     - clock tree
     - -11.2
     - -0.0
     - 4.4 (SS 5.0; ``shift`` 5.0)
     - not measured
     - not measured
     - not counted
     - not counted
     - tenth_pass.rst
   * - next-9
     - e13f8a7
     - global route
     - -22.6
     - -0.3
     - -1.8 (SS -4.1; ``shift`` 5.0)
     - 0
     - not measured
     - 110,021
     - 15,309
     - tenth_pass.rst
   * - next-9, route
     - e13f8a7
     - the router's three sweeps, then the route steps
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations
     - 110,021
     - 15,309
     - tenth_pass.rst
   * - next-9, final
     - e13f8a7
     - fill, extraction and GDS on the clean route, without the repair stage
     - -98.1
     - -0.9
     - -13.6 (SS -19.1; ``shift`` -13.6)
     - 0
     - 0 router violations; sign-off routing and LVS pass; DRC not finished
     - 110,021
     - 15,309
     - tenth_pass.rst
   * - next-9, route repair
     - e13f8a7
     - repair stage on the extracted clean route, changed nets estimated from placement; its reroute stopped in the second step at 1,125 violations
     - -18.0
     - -0.0
     - 5.0 (SS 4.8; ``shift`` 5.0)
     - 0
     - not measured
     - 111,150
     - 15,426
     - tenth_pass.rst
   * - next-9, repaired route
     - e13f8a7
     - the repair stage's reroute to zero violations (sweep and five steps, an hour), fill, extraction and GDS
     - -73.6
     - -0.3
     - -6.9 (SS -10.4; ``shift`` -6.9)
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 111,150
     - 15,426
     - eleventh_pass.rst
   * - next-9, ECO
     - e13f8a7
     - ECO swap, repair and incremental global route on the final database, updated kit
     - -46.1
     - -0.2
     - 5.0 (SS 5.0; ``shift`` 5.0)
     - 0
     - not measured
     - 111,587
     - 15,483
     - tenth_pass.rst
   * - next-9, ECO routed
     - e13f8a7 and eco/eco_route.tcl
     - ECO on the repaired final database: swap, repair, route to zero violations, fill, extraction and GDS, updated kit
     - -120.2
     - -4.8
     - -14.7 (FF 1.1; ``shift`` -14.7)
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass (twelfth pass)
     - 111,647
     - 15,488
     - eleventh_pass.rst, twelfth_pass.rst
   * - next-9, ECO second repair
     - e13f8a7 and ECO scripts of 98f2a1f
     - second repair on the routed ECO database with its extracted parasitics, updated kit (399 nets cleared)
     - -44.5
     - -0.3
     - 5.0 (SS 5.2; ``shift`` 5.0)
     - 0
     - not measured
     - not measured
     - not measured
     - twelfth_pass.rst
   * - next-9, ECO second route
     - e13f8a7 and ECO scripts of 98f2a1f
     - route of the cleared nets to zero violations (47 minutes, two steps stopped by DRT-1231 and tried again), fill, extraction, GDS and views, updated kit
     - -49.5
     - -1.7
     - 3.3 (SS -9.0; ``shift`` 3.1)
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass (release run)
     - 111,792
     - 15,505
     - twelfth_pass.rst
   * - trial-10
     - working tree, every mend but the head captures at the release
     - placement, then the tree; stopped for the RTL of e75c7ee
     - -13.6
     - -0.0
     - 4.0 (SS 6.6)
     - not measured
     - not measured
     - 94,491 at placement
     - 13,472 at placement
     - thirteenth_pass.rst
   * - next-10
     - e75c7ee
     - placement
     - 0.3
     - 0.0
     - not measured
     - not measured
     - not measured
     - 94,459
     - 13,457
     - thirteenth_pass.rst
   * - next-10
     - e75c7ee
     - tree, after repair
     - -7.7
     - -0.0
     - 4.3 (SS 13.9; ``shift`` 4.5, setup -1.4)
     - not measured
     - not measured
     - not measured
     - not measured
     - thirteenth_pass.rst
   * - next-10
     - e75c7ee
     - global route, setup and hold repair
     - -96.3
     - -2.6
     - -0.8 (SS 7.7; ``shift`` 5.0)
     - 0
     - not measured
     - 111,068
     - 15,587
     - thirteenth_pass.rst
   * - next-10
     - e75c7ee, global route stage of ef873a0
     - global route with a second setup repair on the routed guides
     - 0.0
     - 0.0
     - -0.8 (SS 7.7; ``shift`` 5.0)
     - 0
     - not measured
     - 111,079
     - 15,588
     - thirteenth_pass.rst
   * - next-10, route
     - e75c7ee, flow of 1fe39cc
     - detailed route to zero violations (three sweeps and four steps, 2 h 7 min at twelve threads), extracted, before the repair stage
     - -53.9
     - -0.4
     - -9.5 (SS -11.5)
     - 0
     - 0 router violations
     - not measured
     - not measured
     - fourteenth_pass.rst
   * - next-10, first repaired route
     - e75c7ee, flow of 1fe39cc
     - repair stage whose shift session kept the functional exceptions, reroute to zero violations, fill, extraction and GDS; replaced by the next row
     - -19.6
     - -0.1
     - 3.1 (SS 3.3; ``shift`` -41.0)
     - 0
     - 0 router violations
     - 111,643
     - 15,655
     - fourteenth_pass.rst
   * - next-10, repaired route
     - e75c7ee, flow of bd540b3
     - repair stage with the shift session mended, reroute to zero violations, fill, extraction and GDS
     - -42.6
     - -0.4
     - 3.8 (SS 3.1; ``shift`` 3.8)
     - 0
     - 0 router violations; sign-off routing passes; DRC (150 of 748 windows) and LVS pass
     - 111,942
     - 15,678
     - fourteenth_pass.rst
   * - shift-trial, placement
     - 2dded58
     - placement
     - +1.5
     - 0.0
     - not measured
     - not measured
     - not measured
     - 94,592
     - 13,485
     - fifteenth_pass.rst
   * - shift-trial, tree
     - 2dded58
     - clock tree, shift hold repair with the new shift constraints
     - -10.5
     - -0.02
     - 4.1 (``shift`` 5.0)
     - not measured
     - not measured
     - 107,880
     - 15,260
     - fifteenth_pass.rst
   * - shift-trial, global route
     - 2dded58
     - global route met after 64 iterations; stage stopped by DPL-0036 after repair
     - -268.3 (before repair)
     - -55.0
     - -66.2 (before repair)
     - 0
     - not measured
     - not measured
     - not measured
     - fifteenth_pass.rst
   * - next-11, placement
     - 47c9149
     - placement
     - +1.2
     - 0.0
     - not measured
     - not measured
     - not measured
     - 96,012
     - 13,570
     - sixteenth_pass.rst
   * - next-11, tree
     - 47c9149
     - clock tree, repair, shift hold repair
     - -41.2
     - -0.08
     - 4.6 (SS 4.9)
     - not measured
     - not measured
     - 107,529
     - 15,109
     - sixteenth_pass.rst
   * - next-11, global route
     - 47c9149, flow of 81eba7f
     - global route stage; the first run stopped at GRT-0116 after the second setup repair, the second ended with overflow left
     - -101.4
     - -3.89
     - -18.0 (SS 0.6; ``shift`` -13.7)
     - 5
     - not measured
     - 113,391
     - not measured
     - sixteenth_pass.rst
   * - next-11, made again
     - 47c9149, flow of 9d3e783
     - synthesis to the tree stage again, with the same figures as the rows above
     - -41.2
     - -0.08
     - 4.6 (SS 4.9)
     - not measured
     - not measured
     - 107,529
     - 15,109
     - seventeenth_pass.rst
   * - next-11, made again, global route
     - 47c9149, flow of 9d3e783
     - global route stage, stopped with EST-0104 in the shift hold repair after the full route that followed GRT-0116; no database
     - -97.5 (after the second setup repair)
     - not measured
     - -18.0 after the first hold repair
     - 0 after the full route
     - not measured
     - not measured
     - not measured
     - seventeenth_pass.rst
   * - next-12, placement
     - 36b2bda, flow of 9d3e783
     - placement
     - -0.4
     - -0.0004
     - not measured
     - not measured
     - not measured
     - 94,557
     - 13,483
     - seventeenth_pass.rst
   * - next-12, tree
     - 36b2bda, flow of 9d3e783
     - clock tree, repair, shift hold repair
     - -4.0
     - -0.01
     - 4.5 (SS 9.6)
     - not measured
     - not measured
     - 107,618
     - 15,264
     - seventeenth_pass.rst
   * - next-12, global route
     - 36b2bda, flow of 9d3e783
     - global route stage
     - -9.6
     - -0.01
     - -26.2 on scan-input pins before the shift hold repair (SS -26.7; ``shift`` after it -13.7, SS -2.4)
     - 0
     - not measured
     - 110,457
     - 15,577
     - seventeenth_pass.rst
   * - next-12, detailed route
     - 36b2bda, flow of 9d3e783
     - the router's first two sweeps; the third ended with the session
     - not measured
     - not measured
     - not measured
     - 0
     - 3,798 after the second sweep
     - 110,457
     - 15,577
     - seventeenth_pass.rst
