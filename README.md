# Cullera-PB

Cullera-PB is the packet buffer slice of a router network processor, one slice per 400 Gb/s port. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command (byte edits, TTL decrement with incremental checksum, prepend of up to 64 template bytes), returns a 48-bit head descriptor to the queue manager, and reads each copy back out to the traffic manager. It is built flat in ASAP7 at 1.0 GHz with 22 SRAM macros.

![placed layout](runs/layout_place.png)

STATUS_TABLE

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
