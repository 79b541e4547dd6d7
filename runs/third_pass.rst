Third pass: run next-1 routed and signed off
============================================

Run ``next-1`` (RTL of commit 2f3675f, flow of commit 20ae1cf, with the chain ends of commit 5b48ad9 and the clock balancing of ``runs/clock_balance.rst``) was taken from its global-routed database through detailed routing, fill, extraction, GDS and ``make signoff``, all at eight threads, in the build folder that had built it from synthesis. Run ``next-2`` then took the flow changes that this pass called for through global routing, at four threads beside it.

Detailed route
--------------

``make route`` with ``DRT_END_ITERATION=0 ROUTE_KEEP_VIOLATIONS=1``, as in ``full-2``, since a second router iteration does not end within a session. The first iteration took 77.6 minutes at a peak of 38.0 GB (66 minutes in ``full-2``, with less beside it) and ended with 35,022 violations; after post-processing the router's report lists 30,996 (31,269 in ``full-2``)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    549      0    405      0     45      0      6      0
   EOL                  0   1926      0    229      0    260      0     23      0      5      0      2
   Metal Spacing      997    676      0    860      0   1207      0    230      0     27      0      5
   Recheck             10   4736      0   3100      0   1008      0    252      0     30      0      1
   Short                0   2103     58    752     29   1136     33    203      8     80      1      3
   eolKeepOut           0  11685      0    785      0   1445      0     90      0     15      0      6

The report's markers by location, in eighths of the die's width and fifths of its height, north at the top::

       7     2     3    11     8     1     1     6
      30    14    12    43     4    31    12    21
    1024  1278  1509   194   250   988   830   899
    1584  1613  2301   977   979  1772  1607  1465
    1857  2007  1738  1190  1166  1439  1058  1065

The map and the kinds are those of ``full-2``: 99.3% of the markers lie in the logic south of the data SRAMs, end-of-line keep-out and shorts on M2 leading. Clock balancing saved no routing, because it did not lower the cell count where it matters.

A count over 20 um bins of ``next-2``'s global-routed database (the same logic, placed alike) puts the standard cells at 33 to 68% of the free area of each bin in the logic region, most bins between 45 and 60%, with 9 to 15 signal pins per um2, and the global router's total wire length at 1,637 mm, about 41 um of wire for each um2 of the logic region. No bin stands out, so the misses spread with the logic rather than gather at one hot spot.

Cells
-----

A count of the global-routed database of ``next-1`` by instance name shows where the 118,282 standard cells come from:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - logic from synthesis
     - 56,464
     - 4,302
   * - hold buffers (``hold*``)
     - 20,902
     - 2,133
   * - flops, latches and clock gates
     - 19,276
     - 7,015
   * - timing and slew repair buffers (``place*``, ``wire*``, ``rebuffer*``)
     - 14,321
     - 1,419
   * - tap cells
     - 10,042
     - 293
   * - clock tree and balancing buffers
     - 4,919
     - 855
   * - port buffers and the test input trees
     - 2,393
     - 233

The resizer's own log counted 3,728 hold buffers in ``func`` and 1,432 in ``shift`` at the tree stage, while the cell count grew by 16,469 in the ``func`` hold repair alone, so the earlier records' hold buffer figures undercount the cells that hold repair adds. Traced to their loads, 10,679 of the hold cells feed scan inputs only and 3,175 feed scan inputs and logic: the chain hops from one flop's output to the next flop's scan input, whose hold is checked in both modes. The hops are the largest single group of cells that layout adds.

Fill, extraction and GDS
------------------------

``make final`` took 16 minutes: fill, 10_final.odb, extraction with the platform's rules, timing of each mode, and the GDS (179 MB)::

   func, extracted
   slow  setup WNS   -222.8  TNS    -1279.6  hold WNS    -1.4  TNS      -2.6
   fast  setup WNS     43.3  TNS        0.0  hold WNS   -19.7  TNS   -2096.7
   shift, extracted
   slow  setup WNS    260.3  TNS        0.0  hold WNS   -23.6  TNS    -102.8
   fast  setup WNS    550.1  TNS        0.0  hold WNS   -19.7  TNS   -2152.7

Setup is 10 ps better than at global route (-233.2 ps) and 24 ps worse than in ``full-2``. Hold at FF lost 14 ps in ``func`` from global route (-5.7 ps), over many endpoints, and ``shift`` hold was last repaired at the tree stage; both rest on wires with 30,996 violations.

Sign-off of the routed database
-------------------------------

``DRT_END_ITERATION=0 ROUTE_KEEP_VIOLATIONS=1 RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran at commit 1b46d3a in the build folder of ``next-1``, whose stages up to the route matched their inputs. Its own steps:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - layout (``make final``)
     - passed (950 s)
   * - views
     - passed (340 s)
   * - floorplan and chains on the globally placed database (``make flow-ci``)
     - passed
   * - ``scripts/check_layout.py`` on the final database
     - passed
   * - ``scripts/check_chains.py`` on the final database
     - passed
   * - ``scripts/scan_shift_sim.py`` on the final netlist
     - passed: 16 chains, 1,453 cycles, 0 wrong bits
   * - four-state simulation
     - passed: no control output unknown in 60 samples after reset, every ``scan_out`` known (``scan_out=0111110111111111``), so the chain ends of commit 5b48ad9 cured the two unknown bits of ``full-2``
   * - what-if timing on the extracted final database
     - WNS -229.2 to -258.2 ps, TNS -1.3 to -15.7 ns, failing endpoints 68 to 780
   * - bench invariants
     - passed (1,069 s)

The whole ``signoff run`` (eight cores, beside the steps above and the tree and global routing stages of ``next-2``):

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, structure, placement, crossings (9 of 9), grid, equiv (6 of 6), bench (16 of 16), parasitics, corners, macros, coverage, power, gatesim (24 of 24), exceptions, constrained, sdc, mutants; antenna not applicable
   * - open
     - clocks: every port register within 50 ps of the mean at every corner, which ``full-2`` missed at 317 registers; the clock-pin slew at TT is 157.1 ps against 60 ps on 26 of 19,144 pins
   * - open
     - slack: ``func`` setup -222.6 ps at SS (``cmd_valid`` into ``u_write.wr_ready``, 67 endpoints, 1.27 ns in all) and -49.8 ps at TT; output setup -9.7 ps (``scan_out[15]``); ``func`` hold -1.4 ps at SS and -19.7 ps at FF (461 endpoints, mostly SRAM write data); ``shift`` hold -8.0 ps at SS (``scan_in[11]``) and -19.7 ps at FF
   * - open
     - electrical: 180 pins over the slew limit at SS, 10 on the ``scan_en`` tree (746 ps against 320 ps), the rest up to 430 ps on logic nets; 14 ``scan_in`` ports with no buffer
   * - open
     - ir: 13.1% (82.6 mV) on VDD and 12.1% on VSS, worst at the link SRAMs
   * - open
     - lvs: 1,764 shorts traced in the GDS
   * - open
     - routing: 38 of 41 rule items, 11,619 end-of-line keep-outs on M2 the most
   * - open
     - drc: 15 rules that stock blocks do not break, the most M4.AUX.3 (321), M4.S.1 (294) and M4.S.2 (218)
   * - fail
     - rtl: every item of the proof passed (8,878 s), and the check failed only on its pending row, which the run had read at its start and which had been removed from the file while it ran

The verdict was SIGNOFF FAIL for that stale row alone: every other failure stands under a pending row. ``--record`` wrote 27 figures to ``runs/signoff.csv``, among them ``setup_slack_ns`` -0.2226, ``hold_slack_ns`` -0.0197, ``power_mw`` 196.7, ``cell_area_um2`` 15,957.4, ``wire_length_um`` 1,407,760 and ``synth_cells`` 82,053. The pending rows were brought up to these results after the run.

Coverage read 99.5% of lines and 99.0% of branches, and the mutants 29 of 30 and 17 of 20 in control. The mutants that survive are the four of commit d8c6fee (``runs/full_pass.rst``): ``pb_hazard.sv:45``, ``pb_bank_sched.sv:176``, ``pb_read.sv:375`` and ``pb_link.sv:97``.

The rtl check also ran alone on the global-routed database of ``next-1`` (``signoff run --only rtl -D layout=8_global_route``, a netlist equal to the final one but for fill): every item passed in 5,775 s, and the check failed only on its pending row, which was then removed.

The static drop at the link SRAMs has a second, local part. The drop at ``g_link[1]`` is 82.6 mV against about 66 mV in the logic around it, and the check reports the macro at its centre. If the macro's current enters there, on one of its M4 supply rails, it must run about 2.5 um along that 0.096 um rail (0.487 ohm a square, about 13 ohm) to the nearest VDD strap on M5 on either side, which at 1.2 mA each way is about 16 mV. This was reasoned from the report and the grid, not measured. A strap over each macro's centre, or a denser M5 grid over the SRAMs, would be needed besides the coarser grid's fix; neither is in the flow yet.

Run next-2
----------

Three changes follow from the results above, and run ``next-2`` took them from the grid stage on, at four threads beside the sign-off of ``next-1``, reusing its synthesis and floorplan:

- ``buffer_ports`` skips inputs held by case analysis, and ``repair_design`` left the ``scan_en`` tree's long branch nets alone, so ``flow/place.tcl`` now releases the case analysis of ``scan_in`` while it buffers the ports, and of ``scan_en`` and ``test_mode`` while it repairs, and then reads the constraints again. Placement of ``next-2`` reports no slew violator, against 19 in ``next-1`` (the ``scan_en`` branches at 907 to 962 ps and scan inputs), with 17 more port buffers, and reads -117.1 ps against -128.4.
- The grid's M7 straps now run at 10.8 um and the M8 and M9 straps at 20 um (21.6 and 50 um before). By a hand estimate of the drop along each layer between its feed points at the measured current, that cuts the drop along the M5 to M8 straps from about 27 mV to about 3 mV; the local drop at the SRAMs is untouched, and nothing of it is measured until ``next-2`` is routed.
- ``flow/global_route.tcl`` repairs ``shift`` hold once more after the functional repair, on global-route parasitics. The first version of that step read the functional constraints again afterwards, and the functional report then timed the reset inputs against the shift budget (-1,843.8 ps at ``rst_n``), since OpenSTA keeps a port delay given against a reference pin and cannot unset it. The step now comes last, after the functional reports, and reads hold only.

In the tree stage of ``next-2`` the functional hold repair ended at -45.0 ps at SS and -27.6 ps at FF (-6.7 and -13.4 ps in ``next-1``), on scan inputs, and the ``shift`` repair after it at +5.3 and +4.3 ps. Setup after repair read -182.6 ps (-212.1 in ``next-1``).

Global routing ended without overflow after 10 extra iterations, at four threads in about 70 minutes, with 118,034 cells after repair::

   func, global route parasitics
   slow  setup WNS   -204.7  TNS    -1148.0  hold WNS     3.3  TNS       0.0
   fast  setup WNS     62.7  TNS        0.0  hold WNS   -12.9  TNS     -39.3
   shift, after its hold repair
   slow  hold WNS    12.3  TNS       0.0
   fast  hold WNS     5.0  TNS       0.0

Setup is 28.5 ps better than ``next-1`` at the same stage (-233.2 ps), the worst path still ``cmd_valid`` into ``u_write.wr_ready``; ``func`` hold at FF is 7 ps worse (-5.7 ps), and ``shift`` hold is positive at both corners. The ``scan_en`` tree's top branches are gone from the slew report, but five nets one level down read 324 to 366 ps on global-route parasitics, since the repair at global routing holds the case analysis again; 72 logic pins are over the limit too (up to 535 ps), against 16 in ``next-1``, which was not traced. Detailed routing of ``next-2`` (``DRT_END_ITERATION=0 ROUTE_KEEP_VIOLATIONS=1``, ten threads) took 57 minutes at a peak of 38.8 GB and left 36,129 violations at the iteration's end and 31,644 in the router's report, 99.0% of them in the southern three fifths, led again by end-of-line keep-out (8,603) and shorts (2,014) on M2: the new grid and the test-input changes leave the routing picture as it was. ``make final`` at twelve threads then gave::

   func, extracted
   slow  setup WNS   -179.2  TNS    -2546.6  hold WNS    -4.1  TNS      -4.6
   fast  setup WNS     77.1  TNS        0.0  hold WNS   -12.8  TNS    -335.9
   shift, extracted
   slow  setup WNS    240.6  TNS        0.0  hold WNS    -9.0  TNS     -13.6
   fast  setup WNS    533.9  TNS        0.0  hold WNS   -15.0  TNS   -1076.5

WNS is 43.6 ps better than ``next-1``'s (-222.8 ps) but TNS is twice as large, and hold at FF is 6.9 ps better with a sixth of the total. No sign-off run has read this database yet, so its static drop under the new grid is still unmeasured. Its databases stay in a build folder of their own outside the checkout.
