Clock balancing after the tree
==============================

Trials ``bal-1`` to ``bal-4`` read the tree database of run ``full-2`` (``7_0_tree.odb``: the tree built and the SRAMs hung on it, before repair), balanced it with ``flow/clock_balance.tcl`` at four threads, and measured with ``flow/clock_report.tcl``. ``bal-4`` is the balancing of commit 20ae1cf; the others were its drafts. Nothing here is routed: arrivals come from placement parasitics with clock wires on M5, as in the flow's tree stage.

Cause
-----

In ``full-2`` after the tree, the registers of ``clk`` arrived from 425.8 to 600.2 ps at SS, and the port registers up to 97.9 ps from the mean of all registers, against the 50 ps (5% of the period) that sign-off allows; the balancing was written against 30 ps, and its script's opening comment named that figure until commit 52fd96f. The arrivals had two peaks, about 40 ps below and 30 ps above the mean. Most of the early registers sit behind clock gates: the builder clocks each gate so that its own branch arrives early, while the ungated branch waits behind a chain of twelve BUFx12f at the root (about 240 ps). The late tail comes from a few long branches, such as a BUFx8 driving 41 fF on the way to ``g_lane[0].u_lane.output_count[0]``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - method
     - buffers
     - register spread, 1 to 99% (ps)
     - port registers from the mean, SS / FF (ps)
   * - none (``full-2`` after repair)
     - the builder's tree
     - 0
     - 126.4 before repair
     - 97.9 / 61.0
   * - ``bal-1``
     - one buffer a round ahead of each early leaf, up to the 85th percentile, measured again each round
     - 5,084
     - 43.6
     - 23.6 / 21.7
   * - ``bal-2``
     - early clock gates first, then leaves, against a fixed 85th percentile, buffers in series by the deficit
     - 978
     - 38.6
     - 47.0 / 34.9
   * - ``bal-3``
     - as ``bal-2``, with the leaves above the target fed from two levels higher up by a BUFx12f
     - stopped
     - 187.9 after the late leaves moved
     - not measured
   * - ``bal-4``
     - gates, then leaves, up to the latest leaf less 20 ps
     - 1,621
     - 28.7
     - 22.1 / 15.2

``bal-1`` chased a target that rose with every round. ``bal-2`` left the late tail where it was, since nothing is made faster. In ``bal-3`` the moved leaves ended later than before, behind a long wire from the net above, and the trial was stopped. ``bal-4`` aims every gate and leaf at the latest leaf less 20 ps, so the mean ends close to the late tail; it went into the flow (``flow/cts.tcl``, ``CTS_BALANCE_BUFFER`` and ``CTS_BALANCE_ALLOWANCE`` in ``flow/backend.mk``).

``bal-4`` in detail (``flow/clock_report.tcl`` on the balanced database, before repair)::

   set            corner   pins      min      max     mean     skew mean_off    worst_off
   all            slow    18805    567.2    610.0    582.2     42.8      0.0         27.8
   ports          slow     4076    567.2    604.3    580.9     37.1     -1.3         22.1
   macros         slow       26    564.5    655.8    617.2     91.3     35.0         73.6
   all            fast    18805    333.0    368.1    346.9     35.1      0.0         21.2
   ports          fast     4076    333.0    362.1    345.2     29.1     -1.7         15.2
   macros         fast       26    336.8    399.9    373.6     63.0     26.7         53.0

The gates took two rounds (130 gates delayed, then 30), the leaves two more (815, then 80), with 1,621 buffers in all. The mean rose from 509.7 to 581.0 ps at SS by the balancing's own measure, and the SRAMs, which the balancing leaves alone, now arrive 35 ps after the mean instead of 120.

Repair after ``bal-4``
----------------------

The rest of the tree stage (``repair_design``, setup repair, hold repair at 5 ps margin) ran on the balanced database in 19 minutes, at 2.4 GB:

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - ``full-2``
     - ``bal-4``
   * - setup WNS / TNS at SS (ps, ns)
     - -141.1 / -6.0
     - -203.5 / -3.8
   * - hold WNS / TNS at SS (ps)
     - -82.6 / -2,407.8
     - -3.6 / -3.6
   * - hold WNS / TNS at FF (ps)
     - -71.6 / -6,190.4
     - -28.5 / -156.9
   * - hold buffers
     - 6,332
     - 2,207
   * - balancing buffers
     - 0
     - 1,621

The worst setup path is ``cmd_valid`` into ``u_write.wr_ready`` (-203.5 ps): the input delay counts from the mean arrival with the late derate (622.6 ps), while the capture flop sees 547.3 ps early, so the higher insertion delay costs this port path about 7 ps of derate more than before, and the path crosses the die through five repeaters. The other failing endpoints are ``read_ready`` (-84.5 ps) and ``u_read.request_count[2]`` (-73.3 ps). The clock gates' enable paths are no longer among the worst: the gates of ``u_packet_queue`` led the list at -230.1 ps before setup repair and were repaired. The skew between the rewrite unit's second clock gate and the flops that drive its enable is still 406 ps: its branch is deep, and its latest leaf was already at the target, so the gate was not delayed.

In the flow
-----------

Run ``next-1`` is ``make global_route`` at eight threads on the flow of commit 20ae1cf (chains ending on a flop whose reset overrides its enable, and this balancing), in a build folder of its own, from synthesis on. Placement read -128.4 ps with 92,138 cells. In the tree stage the balancing put 1,780 buffers ahead of 152 gate delays and 1,025 leaf delays, and repair gave::

   func, after repair
   slow  setup WNS   -212.1  TNS     -615.3  hold WNS    -6.7  TNS     -11.7
   fast  setup WNS     51.0  TNS        0.0  hold WNS   -13.4  TNS     -88.5

with 3,728 hold buffers in ``func`` and 1,432 in ``shift`` (6,332 and 1,519 in ``full-2``). ``flow/clock_report.tcl`` on that database::

   set            corner   pins      min      max     mean     skew mean_off    worst_off
   all            slow    18805    572.5    620.0    588.6     47.5      0.0         31.4
   ports          slow     4078    572.5    613.6    589.3     41.1      0.7         25.0
   macros         slow       26    564.5    658.2    618.1     93.7     29.5         69.6
   all            fast    18805    338.0    377.0    350.6     39.0      0.0         26.4
   ports          fast     4078    339.9    367.4    350.0     27.5     -0.6         16.8
   macros         fast       26    336.9    401.3    374.1     64.4     23.5         50.8

Global routing ended without overflow after 10 extra iterations; after repair, func read -233.2 ps and -1.1 ns at SS (``u_write.wr_ready`` from ``cmd_valid`` again), hold -1.0 ps at SS and -5.7 ps at FF, with 118,282 cells (117,763 in ``full-2``). The ``scan_en`` tree still breaks the slew limit (732 ps against 320 ps at ``scan_en_tree_2_0/A``). Detailed routing of ``next-1`` was not started in this session.
