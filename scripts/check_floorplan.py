import os
import re
import sys
from pathlib import Path

import odb

USAGE = "usage: openroad -python -exit scripts/check_floorplan.py BUILD_DIR [PLACED_ODB]"

CORE_WIDTH = 330.048
CORE_HEIGHT = 207.36
UTILISATION = 54.0
UTILISATION_TOLERANCE = 1.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
TOP_SIGNAL_LAYER = 7

arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
if not arguments:
    sys.exit(USAGE)
build = Path(arguments[0])
placed_path = Path(arguments[1]) if len(arguments) > 1 else build / "5_global_place.odb"
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not path.exists():
        sys.exit(f"FAIL  {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def setting(text, name):
    match = re.search(rf"^{name}\s*\??=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def unescaped(name):
    return name.replace("\\", "")


# flow settings
makefile = Path("flow/flow.mk").read_text()
common = Path("flow/common.tcl").read_text()
check(setting(makefile, "CORE_WIDTH") == f"{CORE_WIDTH:g}" and setting(makefile, "CORE_HEIGHT") == f"{CORE_HEIGHT:g}",
      f"flow keeps the frozen core of {CORE_WIDTH:g} x {CORE_HEIGHT:g} um")
routing = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", common)
check(bool(routing) and all(int(top) <= TOP_SIGNAL_LAYER for _, top in routing), f"flow routes signals on M1 to M{TOP_SIGNAL_LAYER} only")

# starting utilisation, cells and macros over the core as OpenROAD counts it
start = load(build / "2_floorplan.odb")
dbu = start.getDbUnitsPerMicron()
core = start.getCoreArea()
core_area = core.dx() * core.dy()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start.getInsts())
utilisation = 100.0 * area / core_area
check(abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE, f"starting utilisation {utilisation:.1f}% (target {UTILISATION:g} +- {UTILISATION_TOLERANCE:g})")
check(core.dx() == round(CORE_WIDTH * dbu) and core.dy() == round(CORE_HEIGHT * dbu), "core outline as frozen")
aspect = core.dx() / core.dy()
check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, aspect {aspect:.3f}:1 (target {ASPECT:g})")

block = load(placed_path)
core = block.getCoreArea()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 22, f"{len(macros)} macros (22 expected)")

# macro orientation and the data macro row
wrong = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY")]
check(not wrong, f"macros unrotated (R0 or MY){', not ' + ' '.join(wrong[:4]) if wrong else ''}")
data = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
names = [re.search(r"g_lane\[(\d)\]\.u_lane\.g_bank\[(\d)\]", unescaped(inst.getName())) for inst in data]
order = [(int(match.group(1)), int(match.group(2))) if match else None for match in names]
check(order == [(lane, bank) for lane in range(4) for bank in range(4)], "data macros lane-major from west to east")
check(all(inst.getBBox().yMax() == core.yMax() for inst in data), "data macros in one row on the core's north edge")
check([inst.getOrient() for inst in data] == ["R0", "MY"] * 8, "data macros back to back in pairs (R0, MY)")

# keep-outs: a halo round every macro, no row under a macro or its halo, and a hard
# blockage in each back-to-back gap
halos = [inst.getHalo() for inst in macros]
check(all(halo is not None for halo in halos), "every macro has a halo")
rows = [row.getBBox() for row in block.getRows()]
covered = []
for inst in macros:
    box = inst.getBBox()
    halo = inst.getHalo()
    if halo is None:
        continue
    left, bottom, right, top = box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
    if any(row.xMin() < right and left < row.xMax() and row.yMin() < top and bottom < row.yMax() for row in rows):
        covered.append(inst.getName())
check(not covered, f"no row under a macro's keep-out{', found under ' + ' '.join(covered[:3]) if covered else ''}")
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
gaps = 0
for west, east in zip(data[0::2], data[1::2]):
    gap_left, gap_right = west.getBBox().xMax(), east.getBBox().xMin()
    if any(box.xMin() <= gap_left and gap_right <= box.xMax() and box.yMin() <= west.getBBox().yMin() and west.getBBox().yMax() <= box.yMax() for box in hard):
        gaps += 1
check(gaps == 8, f"hard blockages in {gaps} of 8 back-to-back gaps")

# pin sides and the south order
south_rule = []
for lane in (0, 1):
    for bit in range(128 * lane, 128 * lane + 128):
        south_rule += [f"wr_data[{bit}]", f"rd_data[{bit}]"]
narrow_prefixes = ("wr_", "rd_", "rq_", "cmd_", "hd_")
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        pins[bterm.getName()] = None
        continue
    box = boxes[0]
    if box.yMin() == die.yMin():
        side = "south"
    elif box.yMax() == die.yMax():
        side = "north"
    elif box.xMin() == die.xMin():
        side = "west"
    else:
        side = "east"
    pins[bterm.getName()] = (side, box.xMin(), box.getTechLayer().getName())
unplaced = [name for name, place in pins.items() if place is None]
check(not unplaced, f"every pin placed{', not ' + ' '.join(unplaced[:4]) if unplaced else ''}")
placed = {name: place for name, place in pins.items() if place is not None}
misplaced = [name for name, (side, _, _) in placed.items() if side != ("south" if name.startswith(narrow_prefixes) else "north")]
check(not misplaced, f"interface pins on the south edge, the rest on the north{', not ' + ' '.join(misplaced[:4]) if misplaced else ''}")
high = [name for name, (_, _, layer) in placed.items() if layer_number(layer) > TOP_SIGNAL_LAYER]
check(not high, f"pins on M{TOP_SIGNAL_LAYER} or below{', not ' + ' '.join(high[:4]) if high else ''}")
south = [name for name, _ in sorted(((name, place[1]) for name, place in placed.items() if place[0] == "south"), key=lambda item: item[1])]
recorded = Path("flow/cullera_pb.pins")
if recorded.exists():
    expected = [line.split()[1] for line in recorded.read_text().splitlines() if line.split() and line.split()[0] == "south"]
    check(south == expected, f"south order as recorded in {recorded}")
else:
    lanes_high = [name for name in south if re.fullmatch(r"(wr|rd)_data\[\d+\]", name) and int(re.search(r"\d+", name).group()) >= 256]
    narrow = [name for name in south if not re.fullmatch(r"(wr|rd)_data\[\d+\]", name)]
    expected = south_rule + narrow + sorted(lanes_high, key=lambda name: (int(re.search(r"\d+", name).group()), not name.startswith("wr_")))
    check(south == expected, "south order: lanes 0 and 1 (wr_data and rd_data interleaved), narrow interfaces, lanes 2 and 3")

# signal wiring, once routed
wires = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer_number(layer.getName()) > TOP_SIGNAL_LAYER:
            wires[net.getName()] = layer.getName()
check(not wires, f"signal wires on M{TOP_SIGNAL_LAYER} or below{', not ' + ' '.join(list(wires)[:4]) if wires else ''}")

# scan: every flop but the reset synchronisers' is a scan flop, and its enable comes from scan_en
flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(("SDF", "DFFASRHQN"))]
check(not plain, f"{len(flops)} flops, all scan flops but those with asynchronous reset{', not ' + ' '.join(plain[:4]) if plain else ''}")


def driver(net, through=r"(BUF|HB)"):
    """The instance or port that drives the net from behind any buffers."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            return None
        inst = outputs[0].getInst()
        if not re.match(through, inst.getMaster().getName()):
            return inst.getName()
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
loose = [inst.getName() for inst in scan_flops if driver(inst.findITerm("SE").getNet()) != "scan_en"]
check(not loose, f"scan enable of every scan flop from scan_en{', not ' + ' '.join(loose[:4]) if loose else ''}")

# the chains themselves are traced by scripts/check_chains.py

print(f"{len(failures)} failures")
# Leave at once: the OpenDB bindings report every rectangle that they copied as a leak at exit.
sys.stdout.flush()
os._exit(1 if failures else 0)
