import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

USAGE = "usage: python3 scripts/four_state_sim.py rtl|NETLIST OUT_DIR"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("R", "L", "SL")
TIME_LIMIT = 1800

if len(sys.argv) != 3:
    sys.exit(USAGE)
target, out = sys.argv[1], Path(sys.argv[2])
root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())


def need(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL  {path} does not exist")
    return str(path)


# kit cell models in all three flavours
# The kit ships RVT models only. The LVT and SLVT cells share their logic, so each module is
# copied under the other suffixes, and the UDPs that every file repeats are kept once.
models = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
kit_files = []
for group in KIT_GROUPS:
    found = sorted(models.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
    if not found:
        sys.exit(f"FAIL  no {group} cell models in {models}")
    kit_files.append(str(found[-1]))
kit_files.append(need(models / "empty.v"))
primitives = {}
modules = {}
for name in kit_files:
    text = Path(name).read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        modules.setdefault(match.group(1), match.group(0))
if not primitives or len(modules) < 200:
    sys.exit(f"FAIL  kit models in {models}: {len(modules)} modules, {len(primitives)} primitives")
out.mkdir(parents=True, exist_ok=True)
cells = out / "cells.v"
with open(cells, "w") as file:
    file.write("`timescale 1ns/10ps\n")
    for text in primitives.values():
        file.write(text + "\n\n")
    for base, text in modules.items():
        for flavour in FLAVOURS:
            file.write("`celldefine\n")
            file.write(re.sub(rf"\b{base}_ASAP7_75t_R\b", f"{base}_ASAP7_75t_{flavour}", text) + "\n`endcelldefine\n\n")

# design or netlist, SRAM models and the testbench
sram_models = [need(root / "tb/models" / f"{macro}.sv") for macro in design["macros"]]
if target == "rtl":
    sources = [need(root / name) for name in design["files"]]
    includes = [f"-I{root / name}" for name in design.get("inc") or []]
else:
    sources = [need(target)]
    includes = []
sources += sram_models + [str(cells), need(root / "tests/four_state_tb.v")]

image = out / "four_state.vvp"
command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", *includes, *sources]
start = time.monotonic()
compiled = subprocess.run(command, capture_output=True, text=True)
compile_seconds = time.monotonic() - start
(out / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print((compiled.stdout + compiled.stderr)[-4000:])
    sys.exit(f"FAIL  iverilog exited with {compiled.returncode} after {compile_seconds:.0f} s, see {out / 'compile.log'}")

start = time.monotonic()
try:
    ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT)
except subprocess.TimeoutExpired:
    sys.exit(f"FAIL  simulation ran past {TIME_LIMIT} s")
run_seconds = time.monotonic() - start
log = ran.stdout + ran.stderr
(out / "sim.log").write_text(log)
verdict = [line for line in log.splitlines() if line.startswith("FOUR_STATE ")]
for line in log.splitlines():
    if line.startswith(("X/Z", "final values", "FOUR_STATE")):
        print(line)
print(f"{'rtl' if target == 'rtl' else target}: compile {compile_seconds:.1f} s, simulation {run_seconds:.1f} s, log {out / 'sim.log'}")
passed = ran.returncode == 0 and len(verdict) == 1 and verdict[0].startswith("FOUR_STATE PASS")
if not verdict:
    print(f"FAIL  no verdict in the simulation log (vvp exited with {ran.returncode})")
sys.exit(0 if passed else 1)
