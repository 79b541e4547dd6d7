import sys

import odb

# Writes a copy of a clock-tree database in which one SRAM clock pin hangs on the clk port
# net again, as it did before the tree was built. flow/clock_report.tcl must stop on it.
if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit tests/cases/make_bad_clock_db.py CTS_DB OUT_DB")
source, target = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
port_net = block.findNet("clk")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        iterm = inst.findITerm("clk")
        if iterm is None:
            continue
        iterm.disconnect()
        iterm.connect(port_net)
        print(f"{inst.getName()}/clk moved onto the clk port net")
        break
else:
    sys.exit(f"no SRAM clock pin in {source}")
odb.write_db(db, target)
