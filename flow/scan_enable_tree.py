import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/5_global_place.odb")
block = design.getBlock()
database = design.getDb()

# scan_en reaches every scan flop and clock gate, some 20,000 pins across the die, within the
# port budget. Slew repair strings buffers along such a net in series, so it gets a tree
# here: sinks are split by location into leaf groups, each with its own buffer, and the
# buffers are grouped again level by level up to the port.
leaf_size = 24
branch_size = 10
leaf_buffer = database.findMaster("BUFx4f_ASAP7_75t_L")
branch_buffer = database.findMaster("BUFx12f_ASAP7_75t_L")
if leaf_buffer is None or branch_buffer is None:
    sys.exit("tree buffers not found")

port = block.findBTerm("scan_en")
root = port.getNet() if port else None
if root is None:
    sys.exit("no scan_en port net")
root.setDoNotTouch(False)
sinks = [iterm for iterm in root.getITerms() if iterm.isInputSignal()]
if any(iterm.isOutputSignal() for iterm in root.getITerms()):
    sys.exit("scan_en is already buffered")
core = block.getCoreArea()


def location(item):
    if isinstance(item, odb.dbITerm):
        box = item.getInst().getBBox()
    else:
        box = item.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# split along the longer side at the median until every group is small enough
def groups(items, size):
    if len(items) <= size:
        return [items]
    points = [location(item) for item in items]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = [item for _, item in sorted(zip(points, items), key=lambda pair: pair[0][axis])]
    half = len(ordered) // 2
    return groups(ordered[:half], size) + groups(ordered[half:], size)


level = 0
loads = sinks
while len(loads) > 1:
    size = leaf_size if level == 0 else branch_size
    master = leaf_buffer if level == 0 else branch_buffer
    drivers = []
    for index, group in enumerate(groups(loads, size)):
        name = f"scan_enable_tree_{level}_{index}"
        buffer = odb.dbInst_create(block, master, name)
        net = odb.dbNet_create(block, f"{name}_net")
        for load in group:
            pin = load if isinstance(load, odb.dbITerm) else load.findITerm("A")
            pin.disconnect()
            pin.connect(net)
        buffer.findITerm("Y").connect(net)
        xs, ys = zip(*(location(load) for load in group))
        x = min(max(sum(xs) // len(xs), core.xMin()), core.xMax() - master.getWidth())
        y = min(max(sum(ys) // len(ys), core.yMin()), core.yMax() - master.getHeight())
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        drivers.append(buffer)
    print(f"level {level}: {len(drivers)} buffers for {len(loads)} loads")
    loads = drivers
    level += 1
loads[0].findITerm("A").connect(root)
design.evalTclString("global_connect")
design.writeDb(f"{build}/6_1_scan_enable.odb")
