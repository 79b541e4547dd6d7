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
# port budget, and test_mode runs from the north edge to the reset bypass in the south. Slew
# repair strings buffers along such nets in series or leaves them alone, so each gets a tree
# here: sinks are split by location into leaf groups, each with its own buffer, the buffers
# are grouped again level by level, and the last buffer stands at the pin.
leaf_size = 24
branch_size = 16
leaf_buffer = database.findMaster("BUFx4f_ASAP7_75t_L")
branch_buffer = database.findMaster("BUFx12f_ASAP7_75t_L")
if leaf_buffer is None or branch_buffer is None:
    sys.exit("tree buffers not found")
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


def place(buffer, x, y):
    master = buffer.getMaster()
    buffer.setLocation(min(max(x, core.xMin()), core.xMax() - master.getWidth()),
                       min(max(y, core.yMin()), core.yMax() - master.getHeight()))
    buffer.setPlacementStatus("PLACED")


def drive(name, master, loads):
    buffer = odb.dbInst_create(block, master, name)
    net = odb.dbNet_create(block, f"{name}_net")
    for load in loads:
        pin = load if isinstance(load, odb.dbITerm) else load.findITerm("A")
        pin.disconnect()
        pin.connect(net)
    buffer.findITerm("Y").connect(net)
    return buffer


for name in os.environ["TREE_PORTS"].split():
    port = block.findBTerm(name)
    root = port.getNet() if port else None
    if root is None:
        sys.exit(f"no {name} port net")
    root.setDoNotTouch(False)
    if any(iterm.isOutputSignal() for iterm in root.getITerms()):
        sys.exit(f"{name} is already buffered")
    level = 0
    loads = [iterm for iterm in root.getITerms() if iterm.isInputSignal()]
    while len(loads) > branch_size or level == 0:
        size = leaf_size if level == 0 else branch_size
        master = leaf_buffer if level == 0 else branch_buffer
        drivers = []
        for index, group in enumerate(groups(loads, size)):
            buffer = drive(f"{name}_tree_{level}_{index}", master, group)
            xs, ys = zip(*(location(load) for load in group))
            place(buffer, sum(xs) // len(xs), sum(ys) // len(ys))
            drivers.append(buffer)
        print(f"{name} level {level}: {len(drivers)} buffers for {len(loads)} loads")
        loads = drivers
        level += 1
    top = drive(f"{name}_tree_root", branch_buffer, loads)
    pin = port.getBPins()[0].getBBox()
    place(top, pin.xMin(), pin.yMin())
    top.findITerm("A").connect(root)
    print(f"{name} root at the pin for {len(loads)} loads")
design.evalTclString("global_connect")
design.writeDb(f"{build}/6_1_port_trees.odb")
