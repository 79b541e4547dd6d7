import collections
import re
import sys
from pathlib import Path

import odb

USAGE = "usage: openroad -python -exit scripts/check_chains.py DATABASE"

CHAINS = 16
CHAIN_BALANCE = 0.05
SYNCHRONISER_FIRST = re.compile(r"_sync\.first_stage")
STEP_LIMIT = 1000000

if len(sys.argv) != 2:
    sys.exit(USAGE)
path = Path(sys.argv[1])
if not path.is_file():
    sys.exit(f"FAIL  {path} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, str(path))
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"FAIL  {path} holds no block")
block = database.getChip().getBlock()
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def kind(inst):
    name = inst.getMaster().getName()
    for pattern, label in ((r"SDF[HL]x", "flop"), (r"DLLx", "latch"), (r"DHLx", "high latch"), (r"ICGx", "gate"),
                           (r"(BUF|HB\d)", "buffer"), (r"(INV|CKINV)", "inverter")):
        if re.match(pattern, name):
            return label
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port.getName()
    return None


# the input port behind a pin through buffers and inverters (and clock gates, for clocks),
# with the number of inversions on the way
def source_port(pin, through_gates=False):
    net = pin.getNet()
    inversions = 0
    for _ in range(200):
        if net is None:
            return None, inversions
        port = input_port(net)
        if port is not None:
            return port, inversions
        source = driver(net)
        if source is None:
            return None, inversions
        inst = source.getInst()
        if kind(inst) in ("buffer", "inverter"):
            inversions += kind(inst) == "inverter"
            net = inst.findITerm("A").getNet()
        elif through_gates and kind(inst) == "gate":
            net = inst.findITerm("CLK").getNet()
        else:
            return None, inversions
    return None, inversions


def domain(inst):
    return source_port(inst.findITerm("CLK"), True)[0]


scan_flops = [inst for inst in block.getInsts() if kind(inst) == "flop"]
check(len(scan_flops) > 0, f"{len(scan_flops)} scan flops in {path.name}")
ports = {port.getName() for port in block.getBTerms()}
check(all(f"scan_in[{index}]" in ports and f"scan_out[{index}]" in ports for index in range(CHAINS))
      and not {f"scan_in[{CHAINS}]", f"scan_out[{CHAINS}]"} & ports,
      f"scan_in and scan_out have {CHAINS} bits each")

# Each chain is traced back from scan_out, where every net has a single driver, through
# buffers, inverters, lockup latches and QN to SI.
chains = {}
inversions = {}
for index in range(CHAINS):
    port = block.findBTerm(f"scan_out[{index}]")
    net = port.getNet() if port is not None else None
    elements = []
    seen = set()
    inverted = 0
    problem = None
    for _ in range(STEP_LIMIT):
        if net is None:
            problem = "an element's scan input is unconnected"
            break
        start = input_port(net)
        if start is not None:
            if start != f"scan_in[{index}]":
                problem = f"starts at {start}"
            break
        source = driver(net)
        if source is None:
            problem = f"{net.getName()} has no driver"
            break
        inst = source.getInst()
        label = kind(inst)
        if label in ("buffer", "inverter"):
            inverted += label == "inverter"
            net = inst.findITerm("A").getNet()
            continue
        if label == "flop" and source.getMTerm().getName() == "QN":
            next_pin = "SI"
        elif label in ("latch", "high latch") and source.getMTerm().getName() == "Q":
            next_pin = "D"
        else:
            problem = f"{net.getName()} is driven by {inst.getMaster().getName()} {inst.getName()}"
            break
        if inst.getName() in seen:
            problem = f"loops at {inst.getName()}"
            break
        seen.add(inst.getName())
        elements.append(inst)
        net = inst.findITerm(next_pin).getNet()
    else:
        problem = f"longer than {STEP_LIMIT} steps"
    if problem is not None:
        check(False, f"chain {index} {problem}")
        continue
    chains[index] = list(reversed(elements))
    inversions[index] = inverted + sum(1 for element in elements if kind(element) == "flop")

check(len(chains) == CHAINS, f"{len(chains)} of {CHAINS} chains run from scan_in to scan_out")

# coverage
counts = collections.Counter(element.getName() for order in chains.values() for element in order
                             if kind(element) == "flop")
missing = [flop.getName() for flop in scan_flops if flop.getName() not in counts]
repeated = [name for name, count in counts.items() if count > 1]
check(not missing, f"every scan flop is in a chain ({len(missing)} missing{', first ' + missing[0] if missing else ''})")
check(not repeated, f"no scan flop is in two chains ({len(repeated)} repeated{', first ' + repeated[0] if repeated else ''})")

# balance
lengths = {index: sum(1 for element in order if kind(element) == "flop") for index, order in chains.items()}
if lengths:
    shortest = min(lengths.values())
    longest = max(lengths.values())
    check(shortest > 0 and longest <= (1 + CHAIN_BALANCE) * shortest,
          f"chain lengths {shortest} to {longest} lie within {CHAIN_BALANCE:.0%}")

# A change of clock domain needs a latch transparent while the launching clock is low, and
# clocked by it. No chain ends on a synchroniser's first stage.
latches = 0
for index, order in chains.items():
    previous = None
    held = None
    for element in order:
        label = kind(element)
        if label == "high latch":
            check(False, f"chain {index}: {element.getName()} is transparent while its clock is high")
        elif label == "latch":
            latches += 1
            held = element
        elif label == "flop":
            if previous is not None and domain(previous) != domain(element):
                check(held is not None and domain(held) == domain(previous),
                      f"chain {index}: {domain(previous)} to {domain(element)} at {element.getName()} passes a lockup latch"
                      f" clocked by {domain(previous)}")
            previous = element
            held = None
    flops = [element for element in order if kind(element) == "flop"]
    if flops:
        check(not SYNCHRONISER_FIRST.search(flops[-1].getName()),
              f"chain {index} ends on {flops[-1].getName()}, not on a synchroniser's first stage")
    mix = collections.Counter(domain(flop) for flop in flops)
    print(f"      chain {index}: {lengths[index]} flops ({', '.join(f'{name} {count}' for name, count in sorted(mix.items(), key=str))}), "
          f"{sum(1 for element in order if kind(element) == 'latch')} lockup latches, {inversions[index]} inversions")
domains = collections.Counter(domain(flop) for flop in scan_flops)
check(None not in domains, f"every scan flop's clock comes from a port ({domains[None]} without)")
print(f"      {latches} lockup latches")

# The functional constraints take every path from scan_in as false, which holds only while
# each scan_in reaches nothing but its chain's first scan input.
for index, order in chains.items():
    port = block.findBTerm(f"scan_in[{index}]")
    nets = [port.getNet()]
    loads = []
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if kind(iterm.getInst()) in ("buffer", "inverter"):
                nets.append(iterm.getInst().findITerm("Y").getNet())
            else:
                loads.append(iterm)
    first = order[0] if order else None
    stray = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads
             if first is None or iterm.getInst().getName() != first.getName()
             or iterm.getMTerm().getName() not in ("SI", "D")]
    check(not stray, f"scan_in[{index}] reaches only its chain's first scan input"
          f"{' (also ' + ', '.join(stray[:3]) + ')' if stray else ''}")

# shift mode: every scan enable and clock gate on scan_en without inversion
enables = [flop.findITerm("SE") for flop in scan_flops]
enables += [inst.findITerm("SE") for inst in block.getInsts() if kind(inst) == "gate"]
off = [pin for pin in enables if source_port(pin) != ("scan_en", 0)]
check(not off, f"{len(enables)} scan enables and clock gate SE pins follow scan_en "
      f"({len(off)} do not{', first ' + off[0].getInst().getName() if off else ''})")

print(f"{len(failures)} failures" if failures else "scan chains pass")
sys.exit(1 if failures else 0)
