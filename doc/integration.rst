Cullera-PB integration notes
============================

Cullera-PB is delivered as a hard block, one for each 400 Gb/s port and eight on the chip. It is closed flat in ASAP7 with its 22 SRAM macros inside, routes its signals on M1 to M7 and carries its part of the chip grid on M8 and M9. Its core is planned at about 318.4 x 199.0 um, and the first synthesis sets the final size by the rule in Cullera-PB specification, section Floorplan. Port behaviour and registers are given in Cullera-PB interface.

Clocks
------

``clk`` runs at 1.0 GHz and enters at the centre of the north edge. ``apb_clk`` runs at 100 MHz, asynchronous to ``clk``, and enters on the north edge too. In the shift mode the tester drives both at 200 MHz, in phase, because the scan chains pass from ``apb_clk`` to ``clk`` flip-flops through a lockup latch. The port budgets assume that each clock pin is driven by ``BUFx4_ASAP7_75t_R``.

Port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip's clock tree must therefore clock each neighbour's port registers at the block's pin arrival plus the block's insertion delay, which its timing views give, so that both sides see the same edge.

Resets
------

``rst_n`` is the slice reset. It must reset the parser, match-action stage, queue manager and traffic manager of the same slice together with the block, because a reset of the block alone would let commands and descriptors from before the reset refer to cells that are now free. On a core reset the neighbours must:

- parser: abandon the packet in progress, and start again with a cell that carries ``wr_sop``;
- match-action stage: discard every pending command, so that the first command after the reset binds to the first packet written after it;
- queue manager: discard every descriptor received before the reset;
- traffic manager: discard its read requests and descriptors, and accept that a copy being sent on ``rd_`` ends without ``rd_eop``.

``wr_ready``, ``rq_ready`` and ``cmd_ready`` are low, and ``rd_valid`` and ``hd_valid`` are low, from the first ``clk`` edge of the reset until at least three ``clk`` cycles after ``rst_n`` rises. The neighbours may transfer in the first cycle in which ready is high. The block's logic is reset synchronously. Its reset synchroniser holds the reset until two ``clk`` edges after ``rst_n`` rises, so the logic is still reset on the first ``clk`` edges if the clock was stopped while ``rst_n`` was low. ``clk`` must run for the block to leave reset.

``apb_rst_n`` resets only the APB registers, the template staging and the APB side of the crossings, and traffic on the ``clk`` ports goes on. Software must write IRQ_ENABLE again and restage any template load that it had started. Either reset may assert and release at any time. In ``test_mode`` both reset synchronisers are bypassed, and the tester drives the resets from the pins.

Port budgets
------------

The outside delays below are the sign-off limits for the functional mode, relative to the mean clock arrival. An input delay is the time that the outside takes from the clock edge to the block's pin, and an output delay is the time that the outside needs from the pin to its register, setup included. Minimum delays are 0 in both directions.

.. list-table::
   :header-rows: 1
   :widths: 20 28 16 16 20

   * - interface
     - ports
     - input delay
     - output delay
     - clock
   * - write, from the parser
     - ``wr_*``
     - 400 ps
     - 400 ps
     - ``clk``
   * - read, to and from the traffic manager
     - ``rd_*``, ``rq_*``
     - 450 ps
     - 450 ps
     - ``clk``
   * - commands, from match-action
     - ``cmd_*``
     - 500 ps
     - 500 ps
     - ``clk``
   * - descriptors, to the queue manager
     - ``hd_*``
     - 400 ps
     - 400 ps
     - ``clk``
   * - APB
     - ``apb_*``, ``irq``
     - 5.0 ns
     - 5.0 ns
     - ``apb_clk``
   * - test, in the functional mode
     - ``scan_*``, ``test_mode``
     - 500 ps
     - 500 ps
     - ``clk``

In the shift mode every port has 2.0 ns in both directions against the 5.000 ns tester clock. Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R``, and each output is timed with a load of 5 fF. The setup uncertainty is 30 ps and the hold uncertainty 8 ps. The shift constraints hold the SE pin of every scan flip-flop at 1 by case analysis and leave ``scan_en`` free, because a clock gate whose SE is held at 1 passes no clock in OpenSTA. A chip that times shift from ``scan_en`` at 1 instead loses the shift paths of every gated register. The crossings between ``clk`` and ``apb_clk`` that end at a scan flip-flop's D pin are not timed for hold in shift, since SE at 1 keeps D from being captured, so they carry no hold margin for a capture cycle in which both clocks pulse together.

Pins
----

All four wide interfaces are on the south edge, where the packet-processing pipeline abuts the block. From west to east:

1. lane 0: ``wr_data`` and ``rd_data`` bits 0 to 127, interleaved by bit;
2. lane 1: bits 128 to 255;
3. the narrow signals: ``wr_`` control, ``rd_`` control, ``rq_``, ``cmd_`` and ``hd_``;
4. lane 2: bits 256 to 383;
5. lane 3: bits 384 to 511.

The south edge has 1,242 pins on M5, one every five tracks (0.240 um), which take 298.1 um of the 318.4 um edge. The order of both edges is recorded in ``flow/cullera_pb.pins``, one pin a line, which the floorplan reads and the layout check compares. It is handed off with the views. A neighbour that abuts the block must place its pins in the same order.

The north edge carries the APB port with ``apb_clk`` and ``apb_rst_n``, ``irq``, ``clk`` at the centre, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and ``test_mode``, 120 pins in all.

Power
-----

VDD and VSS pins are M9 straps, 1.6 um wide at a 20 um pitch for each rail, with VDD and VSS alternating every 10 um, and the block's M8 and M9 straps continue the chip grid across it at that pitch. No chip signal may be routed over the block, because M1 to M7 are the block's own and M8 and M9 carry only the grid.

The block's static IR drop is held to 2% of the supply on each rail at SS, 12.6 mV of 0.63 V, measured from its M9 pins with the workload's activity. The chip grid's drop up to those pins comes on top, so the chip's budget must leave the block its 2%. The block draws 147.1 mW, or 234 mA on each rail at 0.63 V, by the sign-off power check (``signoff run --only power``) at the current limits, on the final netlist of run ``next-9`` with its repair stage (routed with no router violation, filled and extracted) with the workload's activity at SS. Of this, an estimated 94.0 mW are the 22 SRAM macros, which is 76.4 mW from their Liberty views and 17.6 mW that the limits add. Every SRAM figure here is an estimate, because the kit's SRAMs have no characterised power model. A data macro carries the 1.1 mW that the limits add on top of its view's 2.9 to 3.1 mW, so that every SRAM carries at least the specification's figure (4 mW for each data macro and 1.5 mW for each link or template macro at 1.0 GHz). By the check's table of instances, the rest is the clock buffers and gates (16.8 mW), the registers (14.6 mW) and the other logic (21.7 mW).

The sign-off drop check on the same database reads 1.13% (7.13 mV) on VDD, worst at a link SRAM, and 2.0075% (12.6 mV) on VSS, at the macro clock buffer ``clkbuf_macro_3_1``, at the power above, so VSS misses its 2% by 0.0075%. These figures rest on the SRAM estimates (runs/eleventh_pass.rst). Run ``next-6`` read 1.56% on VSS with the same grid. The worst VSS node lies at the east end of a row in the 4.6 um channel between the link macro pairs, where the macro clock buffers draw their current over 3.7 um of M1 and M2 rail from the channel's one VSS strap, while the die's average drop is 1.1 mV (runs/twelfth_pass.rst).

On the ECO database the release run's power check reads 149.8 mW at SS on the updated kit, with the SRAM power estimated as above, and the drop check 1.13% (7.15 mV) on VDD and 2.30% (14.5 mV) on VSS at the same buffer, so the block misses its 2% on VSS after the ECO too. The chip's IR budget should take the ECO's figure.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks and resets
   * - functional
     - 0
     - 0
     - ``clk`` at 1.0 GHz, ``apb_clk`` at 100 MHz, resets through their synchronisers
   * - shift
     - 1
     - 1
     - both clocks at 200 MHz from the tester, in phase, resets from the pins
   * - capture
     - 0
     - 1
     - clocks from the tester, resets from the pins, ``clk`` and ``apb_clk`` pulsed in separate capture cycles wherever a pattern needs a crossing

The block has 16 chains, from ``scan_in[n]`` to ``scan_out[n]``, whose lengths lie within 5% of each other. The chain order is set by the layout and can be read from the final netlist. The kit's scan flip-flop has only an inverted output, so the data can be inverted between successive elements, and the pattern generator must take each chain's polarity from that netlist. The four flip-flops of the two reset synchronisers are not on a chain. Every clock gate is open while ``scan_en`` is high.

Registers
---------

The APB port decodes ``apb_paddr[11:0]`` as a 4 KB window of 32-bit registers. The map, the access times of the core-side registers and the error responses are given in Cullera-PB interface, section Registers. ``irq`` is a level output in the ``apb_clk`` domain.

Hand-off views
--------------

``make views`` builds the following views from the routed ECO database on the updated kit, into ``build/cullera_pb/eco/views``. ``make closed-views`` builds the same views from the closed database on the original kit.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the block's layout. The SRAMs are the kit's abstract macros without layout, and appear as empty cells of their names.
   * - LEF
     - the abstract: outline, signal pins on both edges, supply pins on M9, and obstructions over the layers the block uses
   * - Liberty
     - timing models at SS and FF, each written in a session of its own. The SRAMs have only a typical timing view, with a 10% derate, so arcs through them are estimates.
   * - netlist
     - the final Verilog netlist with the scan chains and the 22 macro instances
   * - SPEF
     - parasitics extracted from the routed database with the kit's extraction rules, original or updated. The kit gives one set of rules, so one SPEF serves the slow and the fast corner.
   * - SDC
     - the functional mode's constraints as written out by OpenROAD; the shift mode's are ``constraints/cullera_pb_shift.sdc``
   * - pin order, ECO script
     - the recorded south-edge order, and the script that carries the closed database through the kit update

Every power or IR-drop figure delivered with the views uses the SRAM power figures above and is marked as an estimate.

Kit update
----------

The kit update bans every SLVT cell of xp33 drive and the SLVT XOR and XNOR gates, and raises wire capacitance by 10% on M1 to M3 and by 15% on M4 to M7. The same update script that the block's flow applies at build time must be applied to the chip's cell lists, layer RC and extraction rules. The block's outline, macros, pins and supply pins do not change, and at most 15% of its standard-cell instances are changed or moved by the ECO. On the integrator's side the update takes these steps:

1. Apply the update script to the chip build.
2. Replace the block's GDS, netlist, Liberty and SPEF with the views built from the ECO database. The LEF, the SDC and the pin order stay as they were.
3. Time the chip on the updated kit. The port budgets of the block are unchanged.
4. Check that no banned cell remains at chip level. ``eco/eco_banned.py`` counts them in the block's ECO database, which must hold none.
5. Repeat the chip's IR-drop analysis with the block's figures from its ECO sign-off, since the higher wire capacitance raises its switching power.

State of the delivery
---------------------

The block is not signed off. The views above were built from the ECO database of the twelfth pass (``make build/cullera_pb/eco/views/cullera_pb.v``), and the release run ``signoff run signoff/cullera_pb_eco.toml --release`` was made on it. The figures below say what was run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - function, coverage, mutants, lock
     - ``signoff run --only lock,design,bench,mutants,coverage`` passes in CI on the frozen RTL, and the release run's bench, coverage and mutants pass
   * - constraints, floorplan, scan chains
     - both modes' constraints read strictly, the floorplan and chain checks, and the early sign-off on the globally placed database, pass in CI. On both databases the chain check and the scan shift simulation pass
   * - detailed routing, DRC, LVS
     - the closed database (run ``next-9`` with its repair stage) and the ECO database are routed with no router violation, and on both the sign-off routing, DRC (150 of 748 windows sampled) and LVS checks pass
   * - timing, slew, IR drop, power, closed database
     - extracted, original kit: setup -73.6 ps at SS, hold -10.4 ps at SS and -6.9 ps at FF, 46 pins over the slew limit at SS, 13 clock pins over the clock slew limit at TT, 147.1 mW, drop 1.13% and 2.0075%. The checks ran in groups with ``--only`` (runs/eleventh_pass.rst)
   * - timing, slew, IR drop, power, ECO database
     - extracted, updated kit, release run: setup -49.5 ps at SS (96 endpoints), hold -9.0 ps at SS (2 endpoints), 66 pins over the slew limit at SS, the same 13 clock pins at TT (247.4 ps), 149.8 mW, drop 1.13% and 2.30% (runs/twelfth_pass.rst)
   * - ECO
     - 456 banned instances swapped, two repairs and two routes, 1,675 standard cells (1.51%) changed against the limit of 15%, no banned instance left, no SRAM moved, and the frozen check passes (ports, pins, pin order, outline, logic and clock tree)
