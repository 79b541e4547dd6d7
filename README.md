# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![final layout of run next-9 with the repair stage](runs/layout_10_final.png)

## Status

The design is not signed off. The kit-update ECO is routed to zero violations, but misses setup and hold on the updated kit and is not signed off (runs/eleventh_pass.rst). The RTL is frozen at commit e13f8a7, and the pin order of both edges is recorded in `flow/cullera_pb.pins`. The freeze moved from commit 2f3675f to commit 75eae6f for three port paths that failed in the sign-off timing of run `next-2` (Cullera-PB design review, row 22), and then to commit e13f8a7, whose issue check reads registers, for the edit clock gate's enable that failed on the clean route of run `next-6` (row 23). The ports and their order did not change.

The latest run, `next-9` (RTL and flow of commit e13f8a7, twelve threads), went from an empty build folder to a clean route in one `make`: global route at -22.6 ps of setup at SS without overflow, the router's three sweeps in 64 minutes and the route steps to zero violations in 47 more (runs/tenth_pass.rst). The same flow on the RTL of commit 75eae6f (run `frozen-9`) read -148.6 ps at global route, with the edit clock gate's enable at -108.1 ps, and in `next-9` that enable is no longer among the ten worst endpoints.

With its repair stage and that stage's reroute, `next-9` is the closed database of record (runs/eleventh_pass.rst). The reroute of the 1,143 nets that the repair changed took the route to zero violations in a sweep and five steps, in an hour. On the filled and extracted database the sign-off command passes routing, DRC (on the 150 of 748 windows that it samples), LVS, placement, grid, macros, power, size, structure, equivalence, the gate-level simulation, the crossing check, corners, parasitics and the constraint checks. Setup misses by 73.6 ps at SS on 36 endpoints (0.27 ns in all, the template merge head from the alignment's shift amount, then the lanes' read clock gate enables at -18.6 ps), hold by 10.4 ps at SS (7 endpoints) and 6.9 ps at FF (9 endpoints), 46 pins are over the slew limit at SS (most of them hold buffers that the repair adds after its slew repair), the clock-pin slew at TT is 222.3 ps on 13 pins of one leaf net, and the static drop on VSS is 2.0075% against 2% at a macro clock buffer (VDD 1.13%). Without the repair stage the clean route read -98.1 ps and hold -19.1 ps (runs/tenth_pass.rst). On the same database the own checks of layout and chains, the scan shift simulation, the bench invariants and the sign-off command's RTL check pass, the what-if timing of the kit update reads -73.6 to -147.1 ps, and the four-state simulation fails on the netlist, where `scan_out[0]` is unknown in one sample after reset (chain 0 ends on a flop that holds a synchronised request from the APB side).

Run `next-6` (RTL of commit 75eae6f) remains the best-timed clean route of the earlier machine: setup -57.5 ps and hold -7.9 and -8.1 ps, static drop 1.14% on VDD and 1.56% on VSS (runs/eighth_pass.rst). Its databases were lost with that machine.

`.ci/run` (`make ci`) passed in a clean clone with an empty HOME at commit aaa91ff in 11 minutes 31 seconds (4 passed, 0 failed), as it did at commit e13f8a7 in 11 minutes 50 seconds. The commits after aaa91ff change records and documents only. Every open item, with its figure and cause, stands in `signoff/pending`.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cells in and out per cycle, sustained | at least 1.0 each | 1.0 and 1.0 | bench `workload`, `signoff run --only design,bench` at e13f8a7 | met |
| rewrites per cycle, sustained | at least 0.475 | 0.5 | bench `workload` at e13f8a7 | met |
| rewrite slots lost to bank conflicts | at most 5% | 0.0%, and 0.0% with ten packets queued | bench `workload` at e13f8a7 | met |
| command to head pointer, uncontended | at most 12 cycles | 12 (a recirculating six-edit command), 10 otherwise | bench `latency` at e13f8a7 | met |
| size | about 50,000 instances (estimate) | 85,288 standard cells at synthesis, 94,090 placed, 110,021 at global route | `next-9`, RTL e13f8a7 | estimate missed; the specification derives the planned size from synthesis (section Sizes) |
| edit engines | 2 to 6 | 2 | all runs | met |
| core clock 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | no negative slack | -73.6 ps, 0.27 ns in all on 36 endpoints, extracted (the template merge head, then the lanes' read clock gate enables at -18.6 ps); -98.1 ps without the repair stage | `next-9` with the repair stage, `signoff run --only` | open |
| hold at SS and FF, both modes | no negative slack | -10.4 ps at SS (7 endpoints), -6.9 ps at FF (9 endpoints), met at TT, the same in `shift`, extracted | `next-9` with the repair stage, `signoff run --only` | open |
| detailed routing, DRC, LVS | no violation; no DRC class beyond a stock block's; no short or open | router 0 violations; sign-off routing check and LVS pass; DRC no class beyond a stock block's on its 150 sampled windows of 748 | `next-9` with the repair stage, `signoff run --only routing,drc,lvs` | met |
| SLVT share | at most 35% | 1.15% (1,273 cells) in the final database | `next-9` with the repair stage, `scripts/check_layout.py` | met |
| instances banned by the kit update | closure budget 4% | 456 (0.41%) in the final database | `next-9` with the repair stage, `scripts/check_layout.py` | met |
| outline | about 1.6:1 at 54% starting utilisation | die 334.4 x 211.7 um (70,779 um2 against at most 70,800), core 330.0 x 207.4 um (1.59:1), 54.3% at the floorplan | `next-9`, `scripts/check_layout.py` | met |
| south-edge pin order | as recorded | 1,242 south and 120 north pins, equal to `flow/cullera_pb.pins` | `next-9`, `scripts/check_layout.py` | met |
| scan | 16 chains within 5% | 16 chains of 1,196 or 1,197 flops; the shift simulation passes through every chain (1,453 cycles, 0 wrong bits) | `next-9` with the repair stage, `scripts/check_chains.py`, `scripts/scan_shift_sim.py` | met |
| clock-pin slew at TT | at most 60 ps | 222.3 ps on 13 of 19,147 pins (one leaf net of the template merge slots, 252.8 um of wire), extracted | `next-9` with the repair stage, `signoff run --only` | open |
| static IR drop | at most 2% per rail at SS | 1.13% (7.13 mV) on VDD, 2.0075% (12.6 mV) on VSS at a macro clock buffer, at 147.1 mW with the SRAM power estimated | `next-9` with the repair stage, `signoff run --only power,ir` | open |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | `signoff run --only mutants,coverage` at e13f8a7 | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%); none of the survivors changes a defined result (Cullera-PB specification, section Mutants that survive) | `signoff run --only mutants,coverage` at e13f8a7 | met |
| kit update and ECO | the ECO database signs off on the updated kit, at most 15% changed, no banned instance | 1,364 cells changed (1.23%), none banned, no SRAM moved; routed to zero violations; setup -120.2 ps, 4.77 ns at SS, hold -14.7 ps at SS and +1.1 ps at FF, extracted with the updated rules | ECO on `next-9` with the repair stage (runs/eleventh_pass.rst) | open |

The block is closed flat, one level with no hardened partition, so the flat timing of `signoff run` is the sign-off timing and no separate hierarchical timing run exists.

## Hand-off

| item | where |
| --- | --- |
| pin order of both edges | `flow/cullera_pb.pins` |
| the ECO | `eco/` (`make eco`), its sign-off configuration `signoff/cullera_pb_eco.toml` |
| views from the ECO database: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF at each corner, SDC of each mode | `make views`, into `build/cullera_pb/eco/views/` |
| the same views from the closed database | `make closed-views`, into `build/cullera_pb/views/`; written from run `next-9` with the repair stage (runs/eleventh_pass.rst), with the `func` SDC and one SPEF for both corners, whose extraction rules are one set |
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
| `make eco` | the kit-update ECO on the closed database: swap, repair, incremental and detailed route, fill, extraction, GDS and views under `build/cullera_pb/eco/` |
| `make eco-checks` | the ECO's share of changed cells and SRAM places (`eco/eco_share.py`), banned instances (`eco/eco_banned.py`) and timing under the updated RC |
| `make views`, `make closed-views` | the hand-off views of the ECO database, and the same views of the closed database |
| `make signoff` | the layout to the GDS, then the whole `signoff run` beside the closed database's views and the project's own checks (floorplan, layout, chains, scan shift simulation, four-state simulation, what-if timing, bench invariants), then the ECO and `signoff run` of `signoff/cullera_pb_eco.toml` beside the ECO's checks; a tally at the end. `SIGNOFF_JOBS` sets the sign-off command's cores, `RECORD=1` records the closed database's figures in `runs/signoff.csv` |
| `make kit-update`, `make what-if` | the kit update's don't-use list, layer RC and extraction rules, and setup timing under them |
| `make bench` | the testbench runs through `signoff run --only design,bench` |
| `make invariants` | the bench under the internal rules of the specification (reserve, reset copies) |
| `make model` | the Murphi models (outside CI) |
| `make model-py` | the Python reference model's tests and the lost-slot tables |

`build/` may be a link to a folder outside the checkout. Every stage is redone when the content of its inputs changes.
