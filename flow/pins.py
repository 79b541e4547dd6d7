import os
import sys

from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
ports = {bterm.getName() for bterm in block.getBTerms()}


def bus(name, width, start=0):
    return [f"{name}[{bit}]" for bit in range(start, start + width)]


def lane(number):
    pins = []
    for bit in range(128 * number, 128 * number + 128):
        pins += [f"wr_data[{bit}]", f"rd_data[{bit}]"]
    return pins


def recorded(path):
    order = {"south": [], "north": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in order:
                sys.exit(f"{path}:{number}: unknown edge {words[0]}")
            order[words[0]].append(words[1])
    return order


# South edge from west to east: lanes 0 and 1, the narrow interfaces, lanes 2 and 3.
narrow = ["wr_valid", "wr_ready", "wr_sop", "wr_eop"] + bus("wr_bytes", 7) + bus("wr_copies", 4)
narrow += ["rd_valid", "rd_ready", "rd_sop", "rd_eop"] + bus("rd_bytes", 7)
narrow += ["rq_valid", "rq_ready"] + bus("rq_head", 10)
narrow += ["cmd_valid", "cmd_ready"] + bus("cmd_data", 128)
narrow += ["hd_valid", "hd_ready"] + bus("hd_data", 48)
rule = {"south": lane(0) + lane(1) + narrow + lane(2) + lane(3)}

# North edge: register access, then clocks and resets, then test.
apb = ["apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr", 12) + bus("apb_pwdata", 32)
apb += bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr", "irq"]
test = ["scan_en"] + bus("scan_in", 16) + bus("scan_out", 16) + ["test_mode"]
rule["north"] = apb + ["clk", "rst_n", "apb_clk", "apb_rst_n"] + test

source = os.environ.get("PIN_ORDER", "")
order = recorded(source) if source else rule
listed = order["south"] + order["north"]
missing = sorted(ports - set(listed))
unknown = sorted(set(listed) - ports)
repeated = sorted({name for name in listed if listed.count(name) > 1})
if missing or unknown or repeated:
    sys.exit(f"pin order {source or 'rule'}: missing {missing[:10]}, unknown {unknown[:10]}, repeated {repeated[:10]}")

# Pins sit on M5 tracks at the die edge. The south pitch is the widest whole number of
# tracks that fits the core width; the north pins are spread four times wider, with clk at
# the centre.
layer = "M5"
tracks = block.findTrackGrid(block.getTech().findLayer(layer)).getGridX()
die = block.getDieArea()
core = block.getCoreArea()
width = 0.024
length = 0.192
track_pitch = tracks[1] - tracks[0]
inside = [x for x in tracks if core.xMin() <= x <= core.xMax()]
south_step = (len(inside) - 1) // (len(order["south"]) - 1)
first = (len(inside) - 1 - south_step * (len(order["south"]) - 1)) // 2
south = [inside[first + south_step * index] for index in range(len(order["south"]))]
north_step = 4 * south_step
middle = min(range(len(tracks)), key=lambda index: abs(tracks[index] - (die.xMin() + die.xMax()) // 2))
centre = order["north"].index("clk") if "clk" in order["north"] else len(order["north"]) // 2
north = [tracks[middle + north_step * (index - centre)] for index in range(len(order["north"]))]
if north[0] < core.xMin() or north[-1] > core.xMax():
    sys.exit("north pins do not fit the core width")

placed = []
for edge, xs, y in (("south", south, die.yMin() / dbu + length / 2), ("north", north, die.yMax() / dbu - length / 2)):
    for name, x in zip(order[edge], xs):
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu:.3f} {y:.3f}}} -pin_size {{{width} {length}}}")
        placed.append((edge, name, x / dbu))

with open(f"{build}/pin_order.txt", "w") as file:
    for edge, name, x in placed:
        file.write(f"{edge} {name} {layer} {x:.3f}\n")
print(f"south pitch {south_step * track_pitch / dbu:.3f} um, north pitch {north_step * track_pitch / dbu:.3f} um")
design.writeDb(f"{build}/2_3_pins.odb")
