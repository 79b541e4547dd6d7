# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![layout of the final database, run next-1](runs/layout_10_final.png)

The RTL is frozen at commit 2f3675f, and the pin order of both edges is recorded in `flow/cullera_pb.pins`. The design is not signed off. The third full pass (run `next-1` in runs/, RTL of commit 2f3675f, flow of commit 20ae1cf) reaches a routed database, fill, extraction and GDS, and `make signoff` ran on it at commit 1b46d3a with a whole `signoff run`, whose figures are recorded in `runs/signoff.csv` (runs/third_pass.rst). That run's verdict was SIGNOFF FAIL only because the rtl check's pending row, removed while the run went on, had been read at its start; every other failure stands under a pending row. Its detailed routing ran one iteration only (`DRT_END_ITERATION=0`, 78 minutes at eight threads), which left 30,996 violations, so its timing, LVS and DRC figures describe a dirty route. The flow has since gained port buffers and slew repair on the test inputs, a denser M7 to M9 grid and a second shift hold repair at global routing (commits 52fd96f and d0c2914); run `next-2` took them through one router iteration (31,644 violations), fill, extraction and GDS (-179.2 ps at SS), with no sign-off run yet. Layout figures below come from `next-1` unless a row names another run. Bench, coverage and mutant figures come from the whole `signoff run` of `next-1`. `.ci/run` (`make ci`) passed in a clean clone with an empty HOME at commit 0804029, the flow of `next-2`, in 31 minutes with a detailed route running beside it; the commits after it change records and documents only.

| target | specification | measured | state |
| --- | --- | --- | --- |
| cells in per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| cells out per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| rewrites per cycle, sustained | at least 0.475 | 0.5000 | met (bench `workload`) |
| rewrite slots lost to bank conflicts | at most 5% | 0.00%, and 0.00% with ten packets queued | met (bench `workload`) |
| command to head pointer, uncontended | at most 12 cycles | 12 (a recirculating six-edit command), 10 otherwise | met (bench `latency`) |
| size | about 50,000 instances | 82,075 cells at synthesis, 118,282 after global route, of which 20,902 hold buffers | open: 64% over the estimate at synthesis |
| edit engines | 2 to 6 | 2, nearest 50,000 | chosen after the first synthesis |
| core clock 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | no negative slack | -222.6 ps worst, 67 endpoints, -1.27 ns total in `signoff run` on extracted parasitics of the dirty route | open: `cmd_valid` into `u_write.wr_ready`, a logic path of the frozen RTL |
| hold at SS and FF | no negative slack | `func`: -1.4 ps at SS, -19.7 ps at FF (461 endpoints, SRAM write data); `shift`: -8.0 ps at SS (`scan_in[11]`), -19.7 ps at FF, in `signoff run` | open |
| SLVT share | at most 35% | 1.27% in the final database | met (`scripts/check_layout.py`) |
| instances banned by the kit update | closure budget 4% | 522 (0.44%) in the final database | met (`scripts/check_layout.py`) |
| outline | about 1.6:1 at 54% starting utilisation | die 334.4 x 211.7 um (70,779 um2), core 330.0 x 207.4 um (1.59:1), 54.0% at the floorplan | met |
| south-edge pin order | as recorded | equal to `flow/cullera_pb.pins` on both edges | met (`scripts/check_layout.py`) |
| scan | 16 chains within 5% | 16 chains of 1,196 or 1,197 flops, one lockup latch | met (`scripts/check_chains.py`, and `scripts/scan_shift_sim.py` on the final netlist of `next-1`: 1,453 cycles, 0 wrong bits) |
| clock skew at port registers | within 5% of the period (50 ps) of the mean of all registers, at every corner (the sign-off limit for ASAP7) | every port register within the limit at every corner in `signoff run` on `next-1`; clock-pin slew 157.1 ps at TT against 60 ps on 26 pins | skew met; clock slew open |
| static IR drop | at most 2% per rail at SS | 13.1% on VDD (82.6 mV), 12.1% on VSS, worst at the link SRAMs, in `signoff run` on `next-1` with the SRAM power estimates of the specification | open; the denser grid of `next-2` is not yet routed |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches in `signoff run` on `next-1` | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in `signoff run` on `next-1`, four survivors (listed in runs/third_pass.rst) | met |
| kit update and ECO | updated kit signs off | what-if timing on the extracted final database of `next-1`: WNS -229.2 to -258.2 ps, TNS -1.3 to -15.7 ns, failing endpoints 68 to 780 | open; the ECO has not started |

The block is closed flat, one level with no hardened partition, so the flat timing of `signoff run` is the sign-off timing and no separate hierarchical timing run exists. The open items, each with its figure and cause, stand in `signoff/pending`: detailed routing (one router iteration, 30,996 violations in the logic south of the data SRAMs) and what rests on it (shorts in LVS, DRC, extracted slack, the clock-pin slew and most slew misses), the slew of the `scan_en` tree and the unbuffered `scan_in` ports in `next-1` (cured at placement in `next-2`), the static IR drop (13.1% on VDD against 2%), the size against the planned 50,000 instances, and the kit update's what-if timing. The four-state simulation and every item of the rtl check, open after `full-2`, pass on `next-1`. The ECO has not started.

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
