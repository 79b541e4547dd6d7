import collections
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/5_1_global_place.odb")
block = design.getBlock()
database = design.getDb()
microns = block.getDbUnitsPerMicron()

# test ports
scan_inputs = {}
scan_outputs = {}
for port in block.getBTerms():
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port.getName())
    if match:
        (scan_inputs if match.group(1) == "in" else scan_outputs)[int(match.group(2))] = port
chain_count = len(scan_inputs)
if chain_count == 0 or sorted(scan_inputs) != list(range(chain_count)) or sorted(scan_outputs) != sorted(scan_inputs):
    sys.exit(f"scan ports do not pair up: {len(scan_inputs)} scan_in, {len(scan_outputs)} scan_out")
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("no scan_en port net")
scan_enable = scan_enable.getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB\d)", inst.getMaster().getName()) is not None


# the clock port behind a pin, through buffers, inverters and clock gates
def clock_port(pin):
    net = pin.getNet()
    for _ in range(100):
        if net is None:
            return None
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst) or re.match(r"(INV|CKINV)", inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Rows of bands across the group, each band swept in the opposite direction to the one
# before. A band height of sqrt(3 A / n) balances the hop along a band against the step
# between bands for n flops spread over an area A.
def serpentine(flops, downward):
    if len(flops) < 2:
        return list(flops)
    points = {flop.getName(): centre(flop) for flop in flops}
    xs = [point[0] for point in points.values()]
    ys = [point[1] for point in points.values()]
    area = max(max(xs) - min(xs), 1) * max(max(ys) - min(ys), 1)
    band = max(int(math.sqrt(3 * area / len(flops))), 1)
    top = max(ys)
    bottom = min(ys)

    def key(flop):
        x, y = points[flop.getName()]
        index = (top - y) // band if downward else (y - bottom) // band
        return (index, x if index % 2 == 0 else -x)

    return sorted(flops, key=key)


# scan flops and their clock domains
flops = [inst for inst in block.getInsts() if re.fullmatch(r"SDF[HL]x\d_ASAP7_75t_\w+", inst.getMaster().getName())]
if not flops:
    sys.exit("no scan flops")
domain = {}
domains = collections.defaultdict(list)
for flop in flops:
    if flop.findITerm("QN").getNet() is None:
        sys.exit(f"{flop.getName()}: QN is unconnected")
    domain[flop.getName()] = clock_port(flop.findITerm("CLK"))
    domains[domain[flop.getName()]].append(flop)
if None in domains:
    sys.exit(f"{len(domains[None])} scan flops have no clock port behind them, first {domains[None][0].getName()}")
if set(domains) - {"clk", "apb_clk"}:
    sys.exit(f"unexpected clock domains {sorted(set(domains) - {'clk', 'apb_clk'})}")
apb_flops = domains.get("apb_clk", [])
core_flops = domains.get("clk", [])

gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
open_gates = [gate for gate in gates if gate.findITerm("SE").getNet() != scan_enable]
if open_gates:
    sys.exit(f"{len(open_gates)} clock gates have SE off scan_en, first {open_gates[0].getName()}")

# chain lengths differ by one flop at most
total = len(flops)
lengths = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]

# The die is cut into vertical strips of equal flop count, taken west to east in the order
# of the scan pins. The apb_clk flops all go to the strip that holds their median, at the
# head of its chain, so that one lockup latch serves them.
pin_order = sorted(range(chain_count), key=lambda index: scan_inputs[index].getBPins()[0].getBBox().xMin())
apb_chain = None
if apb_flops:
    median = sorted(centre(flop)[0] for flop in apb_flops)[len(apb_flops) // 2]
    before = sum(1 for flop in flops if centre(flop)[0] < median)
    position = 0
    while position < chain_count - 1 and before >= sum(lengths[index] for index in pin_order[:position + 1]):
        position += 1
    apb_chain = pin_order[position]
    if len(apb_flops) > lengths[apb_chain]:
        sys.exit(f"{len(apb_flops)} apb_clk flops do not fit one chain of {lengths[apb_chain]}")

core_by_x = sorted(core_flops, key=lambda flop: centre(flop)[0])
strips = {}
start = 0
for index in pin_order:
    count = lengths[index] - (len(apb_flops) if index == apb_chain else 0)
    strips[index] = core_by_x[start:start + count]
    start += count

# Each strip is swept down its west half and back up its east half, so that the chain
# starts and ends at the north edge, where the scan pins are.
synchroniser_first = re.compile(r"_sync\.first_stage")
synchronous_reset = re.compile(r"\$_SDFFE_")
chains = {}
for index in range(chain_count):
    strip = sorted(strips[index], key=lambda flop: centre(flop)[0])
    half = len(strip) // 2
    order = serpentine(strip[:half], True) + serpentine(strip[half:], False)
    if index == apb_chain:
        order = serpentine(apb_flops, True) + order
    chains[index] = order

# The apb_clk segment ends at a lockup latch, whose data pin would load a synchroniser's
# first stage beside its second, so no first stage ends the segment.
if apb_chain is not None and len(apb_flops) > 1:
    order = chains[apb_chain]
    last = len(apb_flops) - 1
    if synchroniser_first.search(order[last].getName()):
        swap = max(position for position in range(last) if not synchroniser_first.search(order[position].getName()))
        order[last], order[swap] = order[swap], order[last]


# A chain ends on a flop whose synchronous reset overrides its enable, so that scan_out is
# known once the reset has been clocked and stays so until the logic enables it; a flop with
# a reset and no enable loads whatever its D reads in the next cycle, such as a macro's
# unknown read data. Never on a synchroniser's first stage. A strip
# without such a flop takes the nearest one from another chain in exchange for its last.
def can_end(flop, end_domain):
    name = flop.getName()
    return synchronous_reset.search(name) and not synchroniser_first.search(name) and domain[name] == end_domain


for index, order in chains.items():
    end_domain = domain[order[-1].getName()]
    if can_end(order[-1], end_domain):
        continue
    own = [position for position, flop in enumerate(order) if can_end(flop, end_domain)]
    if own:
        order.append(order.pop(own[-1]))
        continue
    x, y = centre(order[-1])
    spare = [(abs(centre(flop)[0] - x) + abs(centre(flop)[1] - y), other, position)
             for other, other_order in chains.items() if other != index
             for position, flop in enumerate(other_order[:-1]) if can_end(flop, end_domain)]
    if not spare:
        sys.exit(f"no flop with a synchronous reset over its enable in the {end_domain} domain to end chain {index}")
    _, other, position = min(spare)
    order[-1], chains[other][position] = chains[other][position], order[-1]

# stitch
latch_flavour = flops[0].getMaster().getName().split("_")[-1]
latch_master = database.findMaster(f"DLLx1_ASAP7_75t_{latch_flavour}")
if latch_master is None:
    sys.exit(f"no master DLLx1_ASAP7_75t_{latch_flavour}")
latches = collections.defaultdict(list)
for index, order in chains.items():
    source = scan_inputs[index].getNet()
    if source is None:
        source = odb.dbNet_create(block, scan_inputs[index].getName())
        scan_inputs[index].connect(source)
    previous = None
    for flop in order:
        # The apb_clk side holds its last bit in a latch that is transparent while apb_clk
        # is low, so the clk flop behind it samples a bit that changed half a cycle earlier.
        if previous is not None and domain[previous.getName()] != domain[flop.getName()]:
            name = f"scan_lockup_{index}_{len(latches[index])}"
            latch = odb.dbInst_create(block, latch_master, name)
            output = odb.dbNet_create(block, f"{name}_q")
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            latch.findITerm("D").connect(source)
            latch.findITerm("Q").connect(output)
            x, y = centre(flop)
            latch.setLocation(x, y)
            latch.setPlacementStatus("PLACED")
            latches[index].append(name)
            source = output
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(source)
        source = flop.findITerm("QN").getNet()
        previous = flop

    # The RTL ties scan_out low. The tie's load nearest the port (its output buffer, or the
    # port itself) is moved to the chain's last QN.
    net = scan_outputs[index].getNet()
    load = None
    tie = driver(net) if net is not None else None
    while tie is not None and is_buffer(tie.getInst()):
        if len(net.getITerms()) + len(net.getBTerms()) != 2:
            sys.exit(f"{scan_outputs[index].getName()}: {net.getName()} has loads besides the way to the port")
        load = tie.getInst().findITerm("A")
        net = load.getNet()
        tie = driver(net)
    if tie is None or not tie.getInst().getMaster().getName().startswith("TIELO"):
        sys.exit(f"{scan_outputs[index].getName()} is not tied low behind buffers")
    if load is None:
        if len(net.getITerms()) != 1:
            sys.exit(f"{scan_outputs[index].getName()}: its tie cell has other loads")
        tie.disconnect()
        buffer = odb.dbInst_create(block, database.findMaster("BUFx2_ASAP7_75t_L"), f"scan_out_buffer_{index}")
        buffer.findITerm("A").connect(source)
        buffer.findITerm("Y").connect(net)
        x, y = centre(previous)
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
    else:
        load.disconnect()
        load.connect(source)

# ties without loads
removed_ties = 0
for inst in list(block.getInsts()):
    if not re.match(r"TIE(HI|LO)", inst.getMaster().getName()):
        continue
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    net = output.getNet()
    if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
        odb.dbInst.destroy(inst)
        if net is not None:
            odb.dbNet.destroy(net)
        removed_ties += 1

placeholders = [flop.getName() for flop in flops if flop.findITerm("SI").getNet() == flop.findITerm("QN").getNet()]
if placeholders:
    sys.exit(f"{len(placeholders)} flops still take SI from their own QN, first {placeholders[0]}")
design.evalTclString("global_connect")
design.writeDb(f"{build}/5_global_place.odb")


# Manhattan length of the hops from scan_in through the chain to scan_out
def wire(index):
    points = [(scan_inputs[index].getBPins()[0].getBBox().xMin(), scan_inputs[index].getBPins()[0].getBBox().yMin())]
    points += [centre(flop) for flop in chains[index]]
    points.append((scan_outputs[index].getBPins()[0].getBBox().xMin(), scan_outputs[index].getBPins()[0].getBBox().yMin()))
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / microns


with open(f"{os.environ['REPORT_DIR']}/scan_chains.txt", "w") as report:
    counts = [len(order) for order in chains.values()]
    report.write(f"{chain_count} chains, {total} scan flops, lengths {min(counts)} to {max(counts)} "
                 f"(longest {max(counts) / min(counts):.4f} times the shortest), "
                 f"{sum(len(names) for names in latches.values())} lockup latches, {removed_ties} tie cells removed\n")
    for index, order in chains.items():
        mix = collections.Counter(domain[flop.getName()] for flop in order)
        report.write(f"\nchain {index}: length {len(order)}, wire {wire(index):.0f} um\n")
        report.write(f"  domains  {', '.join(f'{name} {count}' for name, count in sorted(mix.items()))}\n")
        report.write(f"  first    {order[0].getName()}\n")
        report.write(f"  last     {order[-1].getName()}\n")
        report.write(f"  lockup   {' '.join(latches[index]) or 'none'}\n")
print(open(f"{os.environ['REPORT_DIR']}/scan_chains.txt").readline().strip())
