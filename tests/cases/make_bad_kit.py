import gzip
import os
import re
import sys
from pathlib import Path

# Builds three copies of the platform, linked to the kit but for one changed file each, that
# flow/kit_update.py must refuse (run it with PLATFORM_DIR set to each):
#   no_m5        setRC.tcl without the M5 layer
#   no_m6_rules  extraction rules whose M6 tables are numbered as a layer 16
#   no_xor       SLVT Liberty and LEF without the XOR2 and XNOR2 gates
if len(sys.argv) != 2:
    sys.exit("usage: python3 tests/cases/make_bad_kit.py OUT_DIR")
out = Path(sys.argv[1])
kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def linked(case):
    target = out / case
    for folder in ("lib/NLDM", "lef"):
        (target / folder).mkdir(parents=True, exist_ok=True)
        for path in (kit / folder).iterdir():
            link = target / folder / path.name
            if not link.exists():
                link.symlink_to(path)
    for name in ("setRC.tcl", "rcx_patterns.rules"):
        link = target / name
        if not link.exists():
            link.symlink_to(kit / name)
    return target


def replace(path, text):
    path.unlink()
    path.write_text(text)


target = linked("no_m5")
replace(target / "setRC.tcl", re.sub(r"^set_layer_rc -layer M5 .*\n", "", (kit / "setRC.tcl").read_text(), flags=re.M))

target = linked("no_m6_rules")
replace(target / "rcx_patterns.rules", re.sub(r"^Metal 6 ", "Metal 16 ", (kit / "rcx_patterns.rules").read_text(), flags=re.M))

# Liberty cell groups end at the brace that closes them.
target = linked("no_xor")
gate = re.compile(r"XN?OR2\w*_ASAP7_75t_SL")
for path in sorted((kit / "lib/NLDM").glob("asap7sc7p5t_SIMPLE_SLVT_*.lib.gz")):
    text = gzip.open(path, "rt").read()
    kept = []
    position = 0
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if not gate.fullmatch(match.group(1)) or match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
            if depth == 0:
                break
        kept.append(text[position:match.start()])
        position = end
    kept.append(text[position:])
    (target / "lib/NLDM" / path.name).unlink()
    with gzip.open(target / "lib/NLDM" / path.name, "wt") as file:
        file.write("".join(kept))
for path in sorted((kit / "lef").glob("asap7sc7p5t_28_SL_1x_*.lef")):
    text = re.sub(r"^MACRO (XN?OR2\w*_ASAP7_75t_SL)\n.*?^END \1\n", "", path.read_text(), flags=re.M | re.S)
    replace(target / "lef" / path.name, text)
print(f"bad kits in {out}: no_m5, no_m6_rules, no_xor")
