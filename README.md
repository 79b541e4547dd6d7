# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![final layout of run next-6](runs/layout_10_final.png)

## Status

The design is not signed off, and the kit-update ECO has no finished database. The RTL is frozen at commit 75eae6f, and the pin order of both edges is recorded in `flow/cullera_pb.pins`. The freeze moved there from commit 2f3675f because the sign-off timing of run `next-2` failed at three port paths of that RTL (Cullera-PB design review, row 22). The ports and their order did not change.

The latest run, `next-6` (RTL of commit 75eae6f, flow of commit 6db5fc2 up to global route), reaches global route without overflow at -52.6 ps of setup at SS, with 110,493 standard cells. Its detailed route is clean: the router's three sweeps of the whole die left 1,999 violations (2 h 47 min at twelve threads, runs/sixth_pass.rst), and its later iterations, run in steps on that database by `flow/route_steps.tcl`, took them to zero in 1 h 48 min more (runs/eighth_pass.rst). The flow of commit 3ad607c routes in these two stages.

On that route, filled and extracted, the sign-off command passes routing, LVS, placement, grid, macros, power and the static drop (1.14% on VDD, 1.56% on VSS, with the SRAM power estimated), and DRC, which finds no rule class beyond a stock block's on the 150 of 748 windows that it samples. Timing is still open by small margins: setup misses by 57.5 ps at SS (the edit clock gate's enable), hold by 7.9 ps at SS and 8.1 ps at FF, and 17 clock pins in the template merge slots are over the clock slew limit at TT. The flow's repair stage on the routed database (`flow/route_repair.tcl`, flow of commit e933203), run on that route without its detailed route of the changed nets, leaves only the clock gate's enable at -48.6 ps and brings hold to +5.0 ps at both corners in both modes (runs/ninth_pass.rst). Size, structure, equivalence and the gate-level simulation pass on it, and the crossing check fails on one scan lockup latch that loads a synchroniser's first stage, which the scan stitch of commit 40234f0 avoids from the next placement on. The kit-update ECO ran on this database as far as its repaired, globally routed database: 420 banned instances swapped, 1,819 standard cells changed (1.65% against the limit of 15%), none banned left, and -88.3 ps of setup at SS under the updated RC. Its detailed route by the same route steps left 12,398 violations after its sweep and was stopped during the next step, so no routed ECO database exists (runs/eighth_pass.rst).

Run `next-7` built the flow of commit e933203 from an empty build folder with four edit clock gates in place of one (commit da04214). At global route it reached -124.4 ps at SS, worse than the single gate's -52.6 ps, so that RTL change was withdrawn and the RTL is again that of commit 75eae6f (runs/ninth_pass.rst). The run was not routed in detail.

`.ci/run` (`make ci`) passed in a clean clone with an empty HOME at commit 40234f0 in 18 minutes 16 seconds, at commit da04214 in 18 minutes 2 seconds, at commit e933203 in 18 minutes 58 seconds, and at commit 065cba9, with the RTL of the freeze again, in 17 minutes 42 seconds. The commits after 065cba9 change records and documents only. Every open item, with its figure and cause, stands in `signoff/pending`.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| cells in and out per cycle, sustained | at least 1.0 each | 1.0 and 1.0 | bench `workload`, CI at 6db5fc2 | met |
| rewrites per cycle, sustained | at least 0.475 | 0.5 | bench `workload`, CI at 6db5fc2 | met |
| rewrite slots lost to bank conflicts | at most 5% | 0.0%, and 0.0% with ten packets queued | bench `workload`, CI at 6db5fc2 | met |
| command to head pointer, uncontended | at most 12 cycles | 12 (a recirculating six-edit command), 10 otherwise | bench `latency`, CI at 6db5fc2 | met |
| size | about 50,000 instances (estimate) | 85,310 at synthesis, 94,404 placed, 110,493 at global route | `next-6`, RTL 75eae6f | estimate missed; the specification derives the planned size from synthesis (section Sizes) |
| edit engines | 2 to 6 | 2 | all runs | met |
| core clock 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | no negative slack | -57.5 ps, 0.68 ns in all on 64 endpoints, extracted (the edit clock gate's enable); output setup -21.4 ps (`scan_out[6]` in `func`) | `next-6` routed clean, `signoff run --only` | open |
| hold at SS and FF, both modes | no negative slack | -7.9 ps at SS (172 endpoints), -8.1 ps at FF (76 endpoints), -3.8 ps at TT, the same in `shift`, extracted | `next-6` routed clean, `signoff run --only` | open |
| detailed routing, DRC, LVS | no violation; no DRC class beyond a stock block's; no short or open | router 0 violations; sign-off routing check and LVS pass; DRC no class beyond a stock block's on its 150 sampled windows of 748 | `next-6` routed clean, flow 3ad607c, `signoff run --only routing,drc,lvs` | met |
| SLVT share | at most 35% | 1.24% (1,365 cells) at global route | `next-6`, `scripts/check_layout.py` | met |
| instances banned by the kit update | closure budget 4% | 420 (0.38%) at global route | `next-6`, `scripts/check_layout.py` | met |
| outline | about 1.6:1 at 54% starting utilisation | die 334.4 x 211.7 um (70,779 um2 against at most 70,800), core 330.0 x 207.4 um (1.59:1), 54.3% at the floorplan | `next-6`, `scripts/check_layout.py` | met |
| south-edge pin order | as recorded | 1,242 south and 120 north pins, equal to `flow/cullera_pb.pins` | `next-6`, `scripts/check_layout.py` | met |
| scan | 16 chains within 5% | 16 chains of 1,195 or 1,196 flops; the shift simulation passes through every chain (1,452 cycles, 0 wrong bits) | `next-6` routed clean, `scripts/check_chains.py`, `scripts/scan_shift_sim.py` | met |
| clock-pin slew at TT | at most 60 ps | 211.1 ps on 17 of 19,136 pins (template merge slots), extracted | `next-6` routed clean, `signoff run --only` | open |
| static IR drop | at most 2% per rail at SS | 1.14% (7.17 mV) on VDD, 1.56% (9.83 mV) on VSS, at 149.5 mW with the SRAM power estimated | `next-6` routed clean, `signoff run --only power,ir` | met |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | CI at 6db5fc2 | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%); none of the survivors changes a defined result (Cullera-PB specification, section Mutants that survive) | CI at 6db5fc2 | met |
| kit update and ECO | the ECO database signs off on the updated kit, at most 15% changed, no banned instance | 1,819 cells changed (1.65%), none banned, no SRAM moved; setup -88.3 ps, 2.69 ns at SS under the updated RC before the ECO's detailed route; its detailed route was stopped at 10,498 violations | ECO on `next-6` routed clean | open |

The block is closed flat, one level with no hardened partition, so the flat timing of `signoff run` is the sign-off timing and no separate hierarchical timing run exists.

## Hand-off

| item | where |
| --- | --- |
| pin order of both edges | `flow/cullera_pb.pins` |
| the ECO | `eco/` (`make eco`), its sign-off configuration `signoff/cullera_pb_eco.toml` |
| views from the ECO database: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF at each corner, SDC of each mode | `make views`, into `build/cullera_pb/eco/views/` |
| the same views from the closed database | `make closed-views`, into `build/cullera_pb/views/`; written from run `next-6`'s clean route (runs/eighth_pass.rst), with the `func` SDC and one SPEF for both corners, whose extraction rules are one set |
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
