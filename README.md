# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![placed layout](runs/layout_place.png)

All figures below come from commit c2b013d (the later commits change documents only): the testbench and mutants from `make ci` in a clean clone, synthesis and the floorplan from the same run, and placement from `make place` at that commit (run `place-final` in runs/). The design is not signed off: the flow ends at placement, and the first full pass (scan stitching, clock tree, routing, GDS and a whole sign-off run) is still open.

| target | specification | measured | state |
| --- | --- | --- | --- |
| cells in per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| cells out per cycle, sustained | at least 1.0 | 1.0000 | met (bench `workload`) |
| rewrites per cycle, sustained | at least 0.475 | 0.5000 | met (bench `workload`) |
| rewrite slots lost to bank conflicts | at most 5% | 0.00% | met (bench `workload`) |
| command to head pointer, uncontended | at most 12 cycles | 12 (a recirculating six-edit command), 10 otherwise | met (bench `latency`) |
| size | about 50,000 instances | 81,498 cells at synthesis, 96,673 placed | open: 63% over the estimate at synthesis |
| edit engines | 2 to 6 | 2, nearest 50,000 | chosen after the first synthesis |
| core clock 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | no negative slack | -41.3 ps worst, -57.4 ns total, placed, ideal clocks | open: no clock tree or routing yet |
| hold at SS and FF | no negative slack | not measured | open |
| SLVT share | at most 35% | 1.5% placed | met at placement |
| instances banned by the kit update | closure budget 4% | 553 (0.57%) placed | met at placement |
| outline | about 1.6:1 at 54% starting utilisation | core 329.6 x 207.4 um (1.59:1), 54.4% at the floorplan, 58.7% placed | met |
| south-edge pin order | as recorded | checked by `scripts/check_floorplan.py` against the order the pin script writes | met; the order file is recorded at RTL freeze |
| scan | 16 chains within 5% | scan flops placed, chains not stitched | open |
| static IR drop | at most 2% per rail at SS | not measured | open |
| coverage | 90% of lines and branches | 98.8% and 98.2% | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | met (five survivors, listed in runs/) |
| kit update and ECO | updated kit signs off | not started | open |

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
| `make ci` | the test command: sign-off of lock, design and bench, the model tests, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/cullera_pb/` |
| `make bench` | the testbench runs through `signoff run --only design,bench` |
| `make model` | the Murphi models (outside CI) |
| `make model-py` | the Python reference model's tests and the lost-slot tables |

`build/` may be a link to a folder outside the checkout. Every stage is redone when the content of its inputs changes.
