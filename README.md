# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![layout of the final database, run full-2](runs/layout_10_final.png)

The RTL is frozen at commit 2f3675f, and the pin order of both edges is recorded in `flow/cullera_pb.pins`. The design is not signed off. The second full pass (run `full-2` in runs/, RTL of commit 2f3675f, flow of commit 54a864a) now reaches a routed database, fill, extraction and GDS, but its detailed routing ran one iteration only (`DRT_END_ITERATION=0`, 66 minutes at eight threads), which left 31,269 violations, so its timing, LVS and DRC figures describe a dirty route. `make signoff` ran on it: its own checks finished, and the whole `signoff run` reported every check but rtl before the session stopped it, so it gave no verdict and recorded nothing (runs/second_pass.rst). The flow has since gained clock balancing after the tree and new scan chain ends (commit 20ae1cf); run `next-1` took them to global routing without overflow (runs/clock_balance.rst). Layout figures below come from `full-2` unless a row names another run. Bench, coverage and mutant figures come from `signoff run` at commit 60da9f4 and `make ci` at commit d8c6fee. `make ci` passed in a clean clone with an empty HOME at commit a75465a (the flow of `next-1`) in 26 minutes.

| target | specification | measured | state |
| --- | --- | --- | --- |
| cells in per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| cells out per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| rewrites per cycle, sustained | at least 0.475 | 0.5000 | met (bench `workload`) |
| rewrite slots lost to bank conflicts | at most 5% | 0.00%, and 0.00% with ten packets queued | met (bench `workload`) |
| command to head pointer, uncontended | at most 12 cycles | 12 (a recirculating six-edit command), 10 otherwise | met (bench `latency`) |
| size | about 50,000 instances | 82,075 cells at synthesis, 117,763 after global route | open: 64% over the estimate at synthesis |
| edit engines | 2 to 6 | 2, nearest 50,000 | chosen after the first synthesis |
| core clock 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | no negative slack | -199.3 ps worst, 73 endpoints, -1.26 ns total in `signoff run` on extracted parasitics of the dirty route; `next-1`: -233.2 ps at global route | open: `cmd_valid` into `u_write.wr_ready`, and the enable of the rewrite unit's decode clock gate |
| hold at SS and FF | no negative slack | `func`: -1.0 ps at SS, -12.2 ps at FF (81 endpoints, SRAM write data); `shift`: -34.2 ps at SS, -25.0 ps at FF (144 endpoints, scan inputs into the first flops) in `signoff run` | open |
| SLVT share | at most 35% | 1.54% after global route | met (`scripts/check_layout.py`) |
| instances banned by the kit update | closure budget 4% | 642 (0.55%) after global route | met (`scripts/check_layout.py`) |
| outline | about 1.6:1 at 54% starting utilisation | die 334.4 x 211.7 um (70,779 um2), core 330.0 x 207.4 um (1.59:1), 54.0% at the floorplan, 62.6% after global route | met |
| south-edge pin order | as recorded | equal to `flow/cullera_pb.pins` on both edges | met (`scripts/check_layout.py`) |
| scan | 16 chains within 5% | 16 chains of 1,196 or 1,197 flops, one lockup latch | met (`scripts/check_chains.py`, and `scripts/scan_shift_sim.py` on the final netlist of `full-2`: 1,453 cycles, 0 wrong bits) |
| clock skew at port registers | within 5% of the period (50 ps) of the mean of all registers, at every corner (the sign-off limit for ASAP7) | `full-2`: 317 of 4,076 over at SS, worst 85.4 ps, in `signoff run`; `next-1` with clock balancing: 25.0 ps at SS, 16.8 ps at FF (`flow/clock_report.tcl`) | open until a balanced tree is routed |
| static IR drop | at most 2% per rail at SS | 13.0% on VDD (81.8 mV), 12.0% on VSS, worst at the link SRAMs, in `signoff run` on `full-2` with the SRAM power estimates of the specification | open |
| coverage | 90% of lines and branches | 98.9% and 98.2% | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 at commit d8c6fee (`make ci`) | met (four survivors, listed in runs/full_pass.rst) |
| kit update and ECO | updated kit signs off | what-if timing on the extracted final database of `full-2`: WNS -187.3 to -213.7 ps, TNS -1.4 to -12.2 ns, failing endpoints 85 to 516 | open; the ECO has not started |

The block is closed flat, one level with no hardened partition, so the flat timing of `signoff run` is the sign-off timing and no separate hierarchical timing run exists. The open items, each with its figure and cause, stand in `signoff/pending`: detailed routing (one router iteration, 31,269 violations in the logic south of the data SRAMs) and what rests on it (shorts in LVS, DRC, extracted slack), the slew of the `scan_en` tree and the unbuffered `scan_in` ports, the static IR drop (13.0% on VDD at the link SRAMs against 2%), the clock tree's skew at the port registers in `full-2` (balanced in `next-1`, not yet routed), the size against the planned 50,000 instances, the two `scan_out` bits that the four-state simulation of `full-2` finds unknown after reset (ended on other flops from commit 5b48ad9), and the kit update's what-if timing. The ECO has not started.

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
