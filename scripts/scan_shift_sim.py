#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
from pathlib import Path

USAGE = "usage: scripts/scan_shift_sim.py DATABASE [NETLIST] [--work DIR]"

arguments = sys.argv[1:]
work = None
if "--work" in arguments:
    position = arguments.index("--work")
    if position + 1 >= len(arguments):
        sys.exit(USAGE)
    work = Path(arguments[position + 1])
    del arguments[position:position + 2]
if len(arguments) not in (1, 2):
    sys.exit(USAGE)
database = Path(arguments[0])
if not database.is_file():
    sys.exit(f"FAIL  {database} does not exist")
work = work or database.parent / "scan_sim"
work.mkdir(parents=True, exist_ok=True)
root = Path(__file__).resolve().parent.parent
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"


def run(command, log, timeout):
    started = time.time()
    with open(work / log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    print(f"{log}: exit {result.returncode} after {time.time() - started:.0f} s")
    return result.returncode


# Chain lengths and inversions come from the database, which must pass the chain check.
if run(["openroad", "-no_splash", "-exit", "-python", str(root / "scripts/check_chains.py"), str(database)],
       "check_chains.log", 600) != 0:
    sys.exit(f"FAIL  the chain check fails on {database}, see {work / 'check_chains.log'}")
rows = re.findall(r"^\s+chain (\d+): (\d+) flops .*, (\d+) inversions$", (work / "check_chains.log").read_text(), re.M)
if len(rows) != 16:
    sys.exit(f"FAIL  {len(rows)} chain rows in {work / 'check_chains.log'}")
(work / "chains.txt").write_text("".join(f"{index} {flops} {inversions}\n" for index, flops, inversions in rows))

# netlist of the database unless one is given
if len(arguments) == 2:
    netlist = Path(arguments[1])
    if not netlist.is_file():
        sys.exit(f"FAIL  {netlist} does not exist")
else:
    netlist = work / "netlist.v"
    (work / "write_netlist.tcl").write_text(f"read_db {database.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(work / "write_netlist.tcl")],
           "write_netlist.log", 600) != 0 or not netlist.is_file():
        sys.exit("FAIL  no netlist written")

# The kit ships RVT models only, so each is copied under the LVT and SLVT names as well,
# with its primitives once. Flops and latches get 50 ps from clock to output, because
# gated clocks arrive some delta cycles after the ungated ones in a zero-delay run. The
# gates that only form timing-check conditions are dropped, which cuts the run by a third.
primitives = {}
cells = []
for source in sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")):
    text = source.read_text()
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    text = re.sub(r"^primitive .*?^endprimitive\n", "", text, flags=re.M | re.S)
    text = re.sub(r"^\tbuf \((QN?), (int_fwire_IQN?)\);", r"\tbuf #0.05 (\1, \2);", text, flags=re.M)
    text = re.sub(r"^\t// Additional timing gates\n.*?(?=^\tspecify)", "", text, flags=re.M | re.S)
    cells.append(text)
cells.append((kit / "empty.v").read_text())
if len(primitives) < 10 or "#0.05" not in "".join(cells):
    sys.exit("FAIL  the kit models are not in the expected form")
models = "`timescale 1ns/10ps\n" + "".join(primitives.values())
for flavour in ("R", "L", "SL"):
    models += "".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for text in cells)
(work / "cells.v").write_text(models)

# compile and shift
macros = sorted(str(path) for path in (root / "tb/models").glob("fake*.sv"))
if run(["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb", str(root / "scripts/scan_shift_tb.sv"),
        str(work / "cells.v"), *macros, str(netlist)], "compile.log", 1800) != 0:
    sys.exit(f"FAIL  compile, see {work / 'compile.log'}")
status = run(["vvp", "-n", str(work / "shift.vvp"), f"+chains={work / 'chains.txt'}"], "shift.log", 3600)
log = (work / "shift.log").read_text()
print("".join(line + "\n" for line in log.splitlines() if line.startswith(("chain", "scan shift", "FATAL", "ERROR"))), end="")
if status != 0 or not re.search(r"^scan shift pass", log, re.M):
    sys.exit(f"FAIL  scan shift, see {work / 'shift.log'}")
