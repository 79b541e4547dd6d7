import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = float(os.environ["MACRO_HALO"])


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def find_macros(master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    if not found:
        sys.exit(f"no instance of {master}")
    return found


def index_of(inst, scope):
    match = re.search(scope + r"\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        sys.exit(f"{inst.getName()}: no {scope} index in the name")
    return int(match.group(1))


# Snap down or up to a grid of pitch um, counted from the die origin.
def snap(value, pitch):
    return math.floor(value / pitch + 1e-6) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-6) * pitch


placed = []


def place(inst, x, y, orientation):
    # x and y are the lower left corner of the placed outline in um
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    placed.append(inst)


def blockage(x1, y1, x2, y2, soft=False):
    shape = odb.dbBlockage_create(block, to_dbu(x1), to_dbu(y1), to_dbu(x2), to_dbu(y2))
    if soft:
        shape.setSoft()
    return shape


core_x1, core_y1, core_x2, core_y2 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
core_width = core_x2 - core_x1

# Macro outlines step by 0.048 um in y, which puts their M4 pins on the M4 tracks, and by
# 0.432 um in x, common to the site and to the M5 tracks.
y_pitch = 0.048
x_pitch = 0.432

# Data macros: one row flush with the core top, lane-major from west to east. Each pair of
# banks stands back to back (R0 then MY), so pins face the channels between pairs.
data = find_macros("fakeram_256x128")
if len(data) != 16:
    sys.exit(f"{len(data)} data macros, expected 16")
order = sorted(data, key=lambda inst: (index_of(inst, "g_lane"), index_of(inst, "g_bank")))
if [(index_of(inst, "g_lane"), index_of(inst, "g_bank")) for inst in order] != [(lane, bank) for lane in range(4) for bank in range(4)]:
    sys.exit("data macros are not lanes 0 to 3 by banks 0 to 3")
data_width = um(order[0].getMaster().getWidth())
data_height = um(order[0].getMaster().getHeight())
back_gap = x_pitch * 2

# An inner channel takes the pins of two macros and an edge channel those of one.
free = core_width - 16 * data_width - 8 * back_gap
if free < 16 * (halo + x_pitch):
    sys.exit(f"core width {core_width:.1f} um leaves {free:.1f} um for pin channels")
unit = free / 16
data_y = core_y2 - data_height
if abs(data_y / y_pitch - round(data_y / y_pitch)) > 1e-6:
    sys.exit(f"core top {core_y2:.3f} um is off the M4 track grid")
x = core_x1 + unit
for pair in range(8):
    left = snap(x, x_pitch)
    right = snap_up(left + data_width + back_gap, x_pitch)
    place(order[2 * pair], left, data_y, "R0")
    place(order[2 * pair + 1], right, data_y, "MY")
    blockage(left + data_width, data_y, right, core_y2)
    x = right + data_width + 2 * unit

# Placement stays out of the pin channels between the data macros, while repair and hold
# buffers may still use them.
edges = [core_x1] + [um(coordinate) for inst in order for coordinate in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [core_x2]
for west, east in zip(edges[0::2], edges[1::2]):
    if east - west > 2 * halo + back_gap:
        blockage(west + halo, data_y, east - halo, core_y2, soft=True)

# Template macros: back to back at the centre, below the data row.
row_gap = 10.0
template = {"low": None, "high": None}
for inst in find_macros("fakeram7_64x256"):
    match = re.search(r"u_template\.u_(low|high)\.", inst.getName().replace("\\", ""))
    if not match:
        sys.exit(f"{inst.getName()}: not a template macro")
    template[match.group(1)] = inst
if None in template.values():
    sys.exit("template macros u_low and u_high not both found")
template_width = um(template["low"].getMaster().getWidth())
template_height = um(template["low"].getMaster().getHeight())
centre = (core_x1 + core_x2) / 2
template_y = snap(data_y - row_gap - template_height, y_pitch)
low_x = snap(centre - back_gap / 2 - template_width, x_pitch)
high_x = snap_up(low_x + template_width + back_gap, x_pitch)
place(template["low"], low_x, template_y, "R0")
place(template["high"], high_x, template_y, "MY")
blockage(low_x + template_width, template_y, high_x, template_y + template_height)

# Link macros: together below the templates, two back-to-back pairs with a pin channel
# between them.
link = sorted(find_macros("fakeregfile_128x64"), key=lambda inst: index_of(inst, "g_link"))
if [index_of(inst, "g_link") for inst in link] != [0, 1, 2, 3]:
    sys.exit("link macros are not banks 0 to 3")
link_width = um(link[0].getMaster().getWidth())
link_height = um(link[0].getMaster().getHeight())
link_channel = 10.0
link_y = snap(template_y - row_gap - link_height, y_pitch)
x = snap(centre - link_channel / 2 - 2 * link_width - back_gap, x_pitch)
for pair in range(2):
    right = snap_up(x + link_width + back_gap, x_pitch)
    place(link[2 * pair], x, link_y, "R0")
    place(link[2 * pair + 1], right, link_y, "MY")
    blockage(x + link_width, link_y, right, link_y + link_height)
    x = snap(right + link_width + link_channel, x_pitch)

# keep-outs, rows and taps
for inst in placed:
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo))
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
tap = os.environ["TAP_CELL"]
design.evalTclString(f"tapcell -distance 25 -tapcell_master {tap} -endcap_master {tap}")

# Every macro must lie inside the core, on the site grid, apart from the others, unrotated,
# and with its signal pins on the M4 tracks.
errors = []
site = block.getRows()[0].getSite().getWidth()
tracks = block.findTrackGrid(block.getTech().findLayer("M4"))
track_y = set(tracks.getGridY())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if sorted(inst.getName() for inst in macros) != sorted(inst.getName() for inst in placed):
    errors.append(f"{len(macros)} macros in the design, {len(placed)} placed")
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        errors.append(f"{name} lies outside the core")
    if (box.xMin() - core.xMin()) % site:
        errors.append(f"{name} is off the site grid")
    if inst.getOrient() not in ("R0", "MY"):
        errors.append(f"{name} is oriented {inst.getOrient()}")
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        if (pin.yMin() + pin.yMax()) // 2 not in track_y:
            errors.append(f"{name}/{iterm.getMTerm().getName()} is off the M4 tracks")
            break
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        one, other = macros[first].getBBox(), macros[second].getBBox()
        if one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax():
            errors.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
for error in errors:
    print("error:", error)
if errors:
    sys.exit(f"{len(errors)} macro placement errors")

with open(f"{os.environ['REPORT_DIR']}/macros.txt", "w") as report:
    for inst in sorted(macros, key=lambda inst: (-inst.getBBox().yMin(), inst.getBBox().xMin())):
        box = inst.getBBox()
        report.write(f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} {um(box.xMin()):.3f} {um(box.yMin()):.3f}\n")
design.writeDb(f"{build}/2_2_macros.odb")
