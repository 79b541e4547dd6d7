# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![layout of the final database, run next-2](runs/layout_10_final.png)

The RTL is frozen at commit 75eae6f, and the pin order of both edges is recorded in `flow/cullera_pb.pins`. The freeze moved there from commit 2f3675f because the sign-off timing of run `next-2` failed at three port paths of that RTL: `cmd_valid` into `u_write.wr_ready` and into the decode clock gate, and `hd_data` behind the descriptor queue's mux (Cullera-PB design review, row 22). The ports and their order did not change. Runs `next-2` and `next-3` below were built from the RTL of commit 2f3675f. The design is not signed off. Run `next-2` (RTL of commit 2f3675f, flow of commits 52fd96f and d0c2914) reaches a routed database, fill, extraction and GDS, and `make signoff` ran on it at commit f52cfce with a whole `signoff run`: SIGNOFF OPEN, 20 checks passed, and every failure stands under a pending row, with figures recorded in `runs/signoff.csv` (runs/fourth_pass.rst). Its detailed routing ran one router iteration only (`DRT_END_ITERATION=0`, 57 minutes at ten threads), which left 31,644 violations in the router's report, so its timing, LVS and DRC figures describe a dirty route. The flow of commit 5715b5a then reorders the scan chains by leaf net of the clock tree (hold misses on scan inputs from 12,013 to 2,281 on `next-2`'s tree), draws a grid whose static drop, drawn into `next-2`'s cells, reads 1.43% on VDD and 1.85% on VSS in the sign-off check, and releases the test inputs for the global-route repair; run `next-3` takes that flow from the grid stage on: at global route it reads -165.1 ps and -0.48 ns at SS against -204.7 ps and -1.15 ns in `next-2`, hold -2.1 ps at FF against -12.9 ps, with 108,820 cells against 118,034, of which 11,741 hold cells against 21,223 (runs/fourth_pass.rst). Its one router iteration left 32,966 violations in the router's report, about as many as `next-2`'s 31,644, so routing convergence stays the open item that most of the others rest on. Layout figures below come from `next-2` unless a row names another run; bench, coverage and mutant figures come from its whole `signoff run`. `.ci/run` (`make ci`) passed in a clean clone with an empty HOME at commit 5715b5a, the flow of `next-3`, in 30 minutes, and at commit d2430ec in 31 minutes; the commits after d2430ec change records and documents only.

| target | specification | measured | state |
| --- | --- | --- | --- |
| cells in per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| cells out per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| rewrites per cycle, sustained | at least 0.475 | 0.5000 | met (bench `workload`) |
| rewrite slots lost to bank conflicts | at most 5% | 0.00%, and 0.00% with ten packets queued | met (bench `workload`) |
| command to head pointer, uncontended | at most 12 cycles | 12 (a recirculating six-edit command), 10 otherwise | met (bench `latency`) |
| size | about 50,000 instances | 82,053 cells at synthesis, 118,034 in the final database of `next-2`, 108,820 at global route in `next-3`, 85,310 at synthesis for the RTL of commit 75eae6f with the flow of commit 656d377 | open: 64% over the estimate at synthesis |
| edit engines | 2 to 6 | 2, nearest 50,000 | chosen after the first synthesis |
| core clock 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | no negative slack | -178.8 ps worst, 120 endpoints, -2.45 ns total in `signoff run` on extracted parasitics of the dirty route | open: `cmd_valid` into `u_write.wr_ready`, a logic path of the RTL of commit 2f3675f. The RTL of commit 75eae6f has no path from `cmd_valid` to that register, and its placement with the flow of commit 656d377 reads -0.2 ps worst (`scan_out[13]`, a chain end) against -79.2 ps in `next-3`. It has not been routed |
| hold at SS and FF | no negative slack | `func`: -4.1 ps at SS, -12.8 ps at FF (114 endpoints, SRAM write data); `shift`: -4.1 ps at SS, -15.0 ps at FF (209 endpoints), in `signoff run` | open |
| SLVT share | at most 35% | 1.40% in the final database | met (`scripts/check_layout.py`) |
| instances banned by the kit update | closure budget 4% | 616 (0.52%) in the final database | met (`scripts/check_layout.py`) |
| outline | about 1.6:1 at 54% starting utilisation | die 334.4 x 211.7 um (70,779 um2), core 330.0 x 207.4 um (1.59:1), 54.0% at the floorplan | met |
| south-edge pin order | as recorded | equal to `flow/cullera_pb.pins` on both edges | met (`scripts/check_layout.py`) |
| scan | 16 chains within 5% | 16 chains of 1,196 or 1,197 flops, one lockup latch | met (`scripts/check_chains.py`, and `scripts/scan_shift_sim.py` on the final netlist of `next-2`: 1,453 cycles, 0 wrong bits) |
| clock skew at port registers | within 5% of the period (50 ps) of the mean of all registers, at every corner (the sign-off limit for ASAP7) | every port register within the limit at every corner in `signoff run` on `next-2`; clock-pin slew 199.5 ps at TT against 60 ps on 49 pins | skew met; clock slew open |
| static IR drop | at most 2% per rail at SS | 5.00% on VDD (31.5 mV), 4.14% on VSS, at the link SRAMs, in `signoff run` on `next-2`; the grid of commit 5715b5a, drawn into `next-2`'s cells: 1.43% and 1.85% in `signoff run --only ir` | open until a run routes the new grid |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches in `signoff run` on `next-2` | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in `signoff run` on `next-2`, four survivors (listed in runs/third_pass.rst), none of which changes a defined result (Cullera-PB specification, section Mutants that survive) | met |
| kit update and ECO | updated kit signs off | what-if timing on the extracted final database of `next-2`: WNS -180.2 to -217.6 ps, TNS -2.5 to -30.0 ns, failing endpoints 126 to 1,031 | open; the ECO has not started |

The block is closed flat, one level with no hardened partition, so the flat timing of `signoff run` is the sign-off timing and no separate hierarchical timing run exists. The open items, each with its figure and cause, stand in `signoff/pending`: detailed routing (one router iteration, 31,644 violations in the router's report, 25,168 markers in the sign-off checker's, in the logic south of the data SRAMs) and what rests on it (shorts in LVS, DRC, extracted slack, the clock-pin slew and the slew misses), the static IR drop (5.00% on VDD against 2%, with a grid that reads 1.85% not yet routed), the size against the planned 50,000 instances, and the kit update's what-if timing. The ECO has not started.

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
| `make views` | the hand-off views: netlist, LEF abstract, Liberty at SS and FF, SDC, SPEF and GDS |
| `make signoff` | the layout to the GDS, then the whole `signoff run` beside the views and the project's own checks (floorplan, layout, chains, scan shift simulation, four-state simulation, what-if timing, bench invariants); a tally at the end. `SIGNOFF_JOBS` sets the sign-off command's cores, `RECORD=1` records its figures in `runs/signoff.csv` |
| `make kit-update`, `make what-if` | the kit update's don't-use list, layer RC and extraction rules, and setup timing under them |
| `make bench` | the testbench runs through `signoff run --only design,bench` |
| `make invariants` | the bench under the internal rules of the specification (reserve, reset copies) |
| `make model` | the Murphi models (outside CI) |
| `make model-py` | the Python reference model's tests and the lost-slot tables |

`build/` may be a link to a folder outside the checkout. Every stage is redone when the content of its inputs changes.
