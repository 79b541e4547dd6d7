# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![finished closed database of run next-10](runs/layout_10_final.png)

## Status

The design is not signed off. The RTL of commit 36b2bda holds every mend made so far, and its layout, run `next-12`, passed the global route stage with no overflow and 9.6 ps short of setup at SS, and its detailed route was started (runs/seventeenth_pass.rst). The router's first two sweeps left 35,874 and 3,798 violations, as many as those of run `next-10`, which reached zero, and the run was stopped during the third sweep, so no detailed route database of `next-12` was written. Since run `next-10` the RTL changed for faults found by testing at the ports: an APB access whose setup phase met the assertion of `apb_rst_n` was served after the reset, multicast commands lost command slots to the rewrite unit's decrement queue, and unicast commands with two-cell results lost up to 18% of their slots with three or five packets waiting (Cullera-PB design review, rows 29, 31 and 32). A command now binds to a packet once the writer has handed it to the packet queue, before its link entries are written, and the head prefetch starts from the handover. The unicast command-rate cases of the bench's `workload` run then lose at most 4.47% of command slots. The shift constraints no longer time hold on the crossings that end at a scan flop's D pin (row 30), which had put hold buffers on the template's write-data crossing against its 1 ns bound in `func`. The rest of the detailed route, the repair on the extracted route, finish, kit-update ECO and sign-off of `next-12` have not been run, so the closed and ECO columns below are still those of run `next-10` (RTL e75c7ee) and of the ECO of run `next-9`, and describe no database of the present RTL.

Run `next-11`, the layout of the RTL of commit 47c9149 (rows 29 and 31 without row 32), was made again from synthesis in the same pass and stopped in its global route stage, whose shift hold repair failed with EST-0104 after the stage had routed every net again following an incremental route with overflow. That fallback of the global route stage is therefore not usable as it stands, and run `next-12` did not need it.

Before that, the RTL and the shift constraints changed at commit e75c7ee for five faults found by testing at the ports: command slots lost when a head must be prefetched or arrives as its slot is released, the read port below 0.977 cells a cycle while multicast copies wait, an APB reset shorter than the register unit's reset delay and the register unit's power-up state, TEMPLATE_LOAD timing out while descriptors are held back, and shift constraints that left every gated register untimed in shift (Cullera-PB design review, rows 19 and 24 to 28).

The closed database from that RTL is run `next-10`, routed to zero violations, repaired on its extracted route, rerouted, filled and extracted with the flow of commit bd540b3 (runs/thirteenth_pass.rst, runs/fourteenth_pass.rst). The sign-off command ran on it in groups (timing, layout, logic and the decks), not as one whole run. It misses setup by 42.6 ps at SS on the template's write-data crossing, whose 1 ns bound in `func` conflicts with the hold buffers that the same crossing needs in `shift`, and the clock-pin slew of one template merge leaf net at TT. Hold in both modes, slew and capacitance, the static drop (VSS 1.97%), routing, DRC, LVS and every other check that finished pass.

The kit-update ECO has not been run on `next-10`. The ECO column of the table is therefore still that of the ECO of run `next-9` (RTL e13f8a7, ECO scripts of commit 98f2a1f, runs/twelfth_pass.rst), which describes no database of the present RTL. Its release run ended SIGNOFF FAIL on slack, electrical, clocks and IR drop. The ECO scripts in `eco/` run on whatever closed database the flow builds, and none of them became unneeded.

The last finished layout was made from the RTL of commit e75c7ee, and the pin order of both edges is recorded in `flow/cullera_pb.pins`. The freeze moved from commit 2f3675f to commit 75eae6f for three port paths that failed in the sign-off timing of run `next-2` (row 22), then to commit e13f8a7, whose issue check reads registers, for the edit clock gate's enable that failed on the clean route of run `next-6` (row 23), then to commit e75c7ee for the faults above, then to commit 47c9149 for the faults of rows 29 and 31, from which run `next-11` starts, and then to commit 36b2bda for row 32, from which run `next-12` starts. The ports and their order did not change.

`.ci/run` (`make ci`) passed in a clean clone with an empty HOME at commit e1cdaf2, beside the layout runs (4 passed, 0 failed; bench 12 of 12, coverage and mutants passed). The commits after it change documents and run records only.

Closed means run `next-10` (RTL e75c7ee, flow of commit bd540b3): the sign-off command's groups named in runs/fourteenth_pass.rst, the flow's final timing and the project's own checks. ECO means the ECO database of run `next-9` on the updated kit (RTL e13f8a7, release run, runs/twelfth_pass.rst). The bench, coverage and mutant figures come from CI at commit e1cdaf2 (RTL 36b2bda, not yet finished in layout).

| target | specification | closed | ECO | state |
| --- | --- | --- | --- | --- |
| cells in and out per cycle, sustained | at least 1.0 each | 1.0 and 1.0 (bench `workload`) | the same RTL | met |
| cells out while multicast copies wait | at least 0.977 | 0.9967, 0.9958 and 0.9942 in the three backlog cases of `workload` | the same RTL | met |
| rewrites per cycle, sustained | at least 0.475 | 0.5 | the same RTL | met |
| rewrite slots lost to bank conflicts | at most 5% | 0.0% in the main window and with ten packets queued; at most 1.10% in the eight multicast command-rate cases of `workload`; with every head prefetched 3.50% (32 packets waiting) and 0.00% (8); 2.97% with three and 0.00% with four packets waiting; unicast two-cell results at most 4.47% (the unicast command-rate cases of `workload`) | the same RTL | met |
| command to head pointer, uncontended | at most 12 cycles | 12 (a recirculating six-edit command), 10 otherwise (bench `latency`) | the same RTL | met |
| size | about 50,000 instances (estimate) | 86,109 standard cells at synthesis (RTL 36b2bda, `make size-table`), 111,942 in the final database of `next-10` (RTL e75c7ee) | 111,792 | estimate missed; the specification derives the planned size from synthesis (section Sizes) |
| edit engines | 2 to 6 | 2 | 2 | met |
| core clock 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | no negative slack | -42.6 ps, 27 of 42,697 endpoints, 0.41 ns (the template write-data crossing against its 1 ns bound, then the lanes' `rewrite_first` at -22.9 ps); `shift` met | -49.5 ps, 96 endpoints, 1.69 ns (alignment `fine_head`, read clock gate enables at -44.5 ps) | open |
| hold at SS and FF, both modes | no negative slack | met in both modes at every corner (worst 3.1 ps) | -9.0 ps at SS (2 endpoints), met at FF and TT | met closed, open in the ECO |
| slew and capacitance | within Liberty's and the SDC's limits | met at every corner | 66 at SS (worst 369.2 ps), 32 at TT, 46 at FF | met closed, open in the ECO |
| clock-pin slew at TT | at most 60 ps | 202.6 ps on 14 of 19,665 pins (one leaf net of the template merge) | 247.4 ps on the same 13 pins | open |
| static IR drop | at most 2% per rail at SS | VDD 1.16%, VSS 1.97% (12.4 mV), 147.2 mW | VDD 1.13%, VSS 2.304% (14.5 mV) at a macro clock buffer, 149.8 mW | met closed, open in the ECO |
| detailed routing, DRC, LVS | no violation; no DRC class beyond a stock block's; no short or open | router 0; routing, DRC (150 of 748 windows) and LVS pass | the same | met |
| SLVT share | at most 35% | 0.86% (963 cells) | 1.17% (1,311 cells) | met |
| instances banned by the kit update | closure budget 4%; none after the ECO | 342 (0.31%) | 0 | met |
| changed by the ECO | at most 15% of standard cells | | 1,675 (1.51%): 642 added, 1,033 resized, none removed, no SRAM moved; frozen check passes | met |
| outline | about 1.6:1 at 54% starting utilisation | die 334.4 x 211.7 um (70,779 um2 against at most 70,800), core 330.0 x 207.4 um (1.59:1), 54.6% at the floorplan | unchanged (frozen check) | met |
| south-edge pin order | as recorded | 1,242 south and 120 north pins, equal to `flow/cullera_pb.pins` | the same | met |
| scan | 16 chains within 5% | 16 chains of 1,228 or 1,229 flops; the shift simulation passes (1,485 cycles, 0 wrong bits) | the same in run `next-9`: 16 chains of 1,196 or 1,197 flops | met |
| no control output unknown after reset | four-state simulation | passes on the RTL; not run on the netlist of `next-10` | passes on the netlist | met |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches (CI at e1cdaf2) | release run of the ECO of `next-9` passed | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%) in CI at e1cdaf2; none of the survivors changes a defined result (Cullera-PB specification, section Mutants that survive) | release run of the ECO of `next-9` passed | met |

The SRAM power in both power figures is an estimate, from the macros' Liberty views and the figures that the limits add.

The block is closed flat, one level with no hardened partition, so the flat timing of `signoff run` is the sign-off timing and no separate hierarchical timing run exists.

## Hand-off

| item | where |
| --- | --- |
| pin order of both edges | `flow/cullera_pb.pins` |
| the ECO | `eco/` (`make eco`), its sign-off configuration `signoff/cullera_pb_eco.toml` |
| views from the ECO database: GDS, LEF abstract, Liberty at SS and FF (each written in its own run), netlist, one SPEF for both corners (the extraction rules are one set), the `func` SDC (the `shift` SDC is `constraints/cullera_pb_shift.sdc`) | `make views`, into `build/cullera_pb/eco/views/`; last written from the ECO database of run `next-9` (twelfth pass) |
| the same views from the closed database | `make closed-views`, into `build/cullera_pb/views/`; with the `func` SDC and one SPEF for both corners, whose extraction rules are one set; last written from run `next-9` and not yet from run `next-10` |
| integration notes | `doc/integration.rst` |

## Documents

| document | content |
| --- | --- |
| doc/spec.rst | the specification: function, storage, pipeline and latency, bank scheduling, hazards, checkers, clocks and resets, test, floorplan, power, kit update |
| doc/interface.rst | ports, formats, registers, resets, and the outcome where requests meet |
| doc/integration.rst | notes for chip integration |
| doc/design_review.rst | the review of the plan, with the test or run that covers each finding |
| doc/protocol_model.rst | the Murphi models of the link protocol and the link pipeline |
| runs/ | the runs table, run records and layout pictures |

## Building and testing

The project needs the machine's EDA install: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `rumur` (Debian package) is needed for `make model` only.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the model tests, the flow through global placement with both modes' constraints read strictly, the floorplan and scan chain checks, and `signoff run --early` on the globally placed database; CI's global placement is not timing-driven (2.5 minutes against 25), which none of these checks depends on |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final` | the flow stages, each saving a database under `build/cullera_pb/`; `final` adds fill, extraction and the GDS |
| `make eco` | the kit-update ECO on the closed database: swap, repair, incremental and detailed route, a second repair on the route's parasitics and the route of what it changed, fill, extraction, GDS and views under `build/cullera_pb/eco/` |
| `make eco-checks` | the ECO's share of changed cells and SRAM places (`eco/eco_share.py`), banned instances (`eco/eco_banned.py`), timing under the updated RC, and the layout, chain, scan shift and four-state checks on the ECO database |
| `make views`, `make closed-views` | the hand-off views of the ECO database, and the same views of the closed database |
| `make signoff` | the layout to the GDS, then the whole `signoff run` beside the closed database's views and the project's own checks (floorplan, layout, chains, scan shift simulation, four-state simulation, what-if timing, bench invariants), then the ECO and `signoff run` of `signoff/cullera_pb_eco.toml` beside the ECO's checks; a tally at the end. `SIGNOFF_JOBS` sets the sign-off command's cores, `RECORD=1` records the closed database's figures in `runs/signoff.csv` |
| `make kit-update`, `make what-if` | the kit update's don't-use list, layer RC and extraction rules, and setup timing under them |
| `make bench` | the testbench runs through `signoff run --only design,bench` |
| `make invariants` | the bench under the internal rules of the specification (reserve, reset copies) |
| `make model` | the Murphi models (outside CI) |
| `make model-py` | the Python reference model's tests and the lost-slot tables |

`build/` may be a link to a folder outside the checkout. A stage of the closed flow is redone when the content of its inputs changes. The ECO's stages under `eco/eco.mk` are redone when an input is newer than their output.
