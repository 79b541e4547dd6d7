import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_grid.odb")
block = design.getBlock()
database = design.getDb()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("no scan_en port net")
scan_enable = scan_enable.getNet()


def master(name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f"no master {name}")
    return found


# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name. SI takes
# the flop's own QN until the chains are stitched, which gives shift paths of the stitched
# length for timing repair without a tie cell per flop.
flops = [inst for inst in block.getInsts() if re.fullmatch(r"DFFHQNx\d_ASAP7_75t_\w+", inst.getMaster().getName())]
swaps = collections.Counter()
for inst in flops:
    old = inst.getMaster().getName()
    new = master(old.replace("DFFHQN", "SDFH"))
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    if nets.get("QN") is None:
        sys.exit(f"{name}: QN is unconnected")
    odb.dbInst.destroy(inst)
    flop = odb.dbInst_create(block, new, name)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_enable)
    flop.findITerm("SI").connect(nets["QN"])
    swaps[f"{old} -> {new.getName()}"] += 1

left = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQ", inst.getMaster().getName())]
if left:
    sys.exit(f"{len(left)} flops without a scan twin remain, first {left[:5]}")
design.evalTclString("global_connect")

with open(f"{os.environ['REPORT_DIR']}/scan_replace.txt", "w") as report:
    for swap, count in sorted(swaps.items()):
        report.write(f"{count} {swap}\n")
    others = collections.Counter(inst.getMaster().getName() for inst in block.getInsts()
                                 if inst.getMaster().getType() == "CORE" and re.match(r"DFF|DHL|DLL", inst.getMaster().getName()))
    for name, count in sorted(others.items()):
        report.write(f"{count} {name} left without scan\n")
design.writeDb(f"{build}/4_scan.odb")
