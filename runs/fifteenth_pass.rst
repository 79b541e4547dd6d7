Fifteenth pass: trial of the shift constraints for the crossings
================================================================

Run ``shift-trial`` took the RTL and flow of commit 2dded58 (the APB reset mend and the new shift constraints, before the other RTL changes of that pass) from synthesis to the global route stage, at 8 threads, to judge the shift constraints before the next full run. It was not meant to be routed.

Cause
-----

Run ``next-10`` missed its ``func`` setup by 42.6 ps on the crossing from the APB staging registers into the template's write data, through eight HB4 hold buffers. Six of them came from the tree stage's shift hold repair. In shift both clocks come from the tester with the same edges, and the scan flop's Liberty view checks D without a condition, so the crossing's D path was timed for hold although SE at 1 keeps D from being captured. The shift constraints now leave the hold of the crossings that end at the D pins of scan flops untimed, from each clock to the other, and the route repair stage removes the functional exceptions before it reads them. The trial ran with these crossings declared false for setup too. The sign-off constraint check in CI then found them without a bound in shift, so the exception was narrowed to hold (commit following this record), which leaves the hold figures below as they are.

Figures
-------

A session with the shift constraints alone on the finished database of ``next-10`` reports no hold path to ``u_template.u_high.write_data[124]``, and the worst shift paths between the clocks are SI paths (``g_lane[1].u_lane.g_bank[2].stored[116]/SI`` at FF, +2,278.6 ps). Shift setup stays at +81.9 ps and hold at +3.1 ps (SS) and +3.8 ps (FF).

In the trial's tree stage, ``cts_shift_hold.tcl`` read:

::

   next-10:      [INFO RSZ-0046] Found 282 endpoints with hold violations.
   shift-trial:  [INFO RSZ-0046] Found 15 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - ``next-10`` (RTL e75c7ee)
     - ``shift-trial`` (RTL 2dded58)
   * - cells
     - 108,471
     - 107,880
   * - hold buffers
     - 8,492
     - 7,732
   * - ``func`` setup at SS
     - -7.7 ps
     - -10.5 ps
   * - ``shift`` setup at SS, hold at FF
     - -1.4 ps, +4.5 ps
     - +170.2 ps, +5.0 ps

Global route
------------

The global route needed 50 congestion iterations, then disabled the non-default rule of ``clknet_0_clk`` and met after 14 more (1 h 40 min against about 25 min for ``next-10``). A separate global route of the two tree databases with two iterations gave 2,245 overflows for the trial against 707 for ``next-10``, 1,339 of them in the south centre (x 160 to 200 um, y 0 to 40 um) on the rewrite datapath's nets, where ``next-10`` had 84. The placements differ only by the synthesis of a changed netlist, so this is read as the spread of timing-driven placement, not as an effect of the constraints. Before repair the routed guides gave -268.3 ps at SS. After the stage's repair the legaliser stopped:

::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  wire48459
   [INFO DPL-0035]  wire48516
   [INFO DPL-0035]  wire48513
   [ERROR DPL-0036] Detailed placement failed.

A failed legalisation after repair is now tried again with a search of up to 100 um (commit a099140). The stage was not run again, since the next full run starts from the RTL with every change.

Not run: detailed route, the repair stage, final, the ECO and sign-off.
