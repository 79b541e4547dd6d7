import gzip
import os
import re
import sys
from pathlib import Path

USAGE = "usage: python3 flow/kit_update.py OUT_DIR"

# wire capacitance factors of the kit update, by layer
CAPACITANCE = {f"M{layer}": 1.10 for layer in (1, 2, 3)}
CAPACITANCE.update({f"M{layer}": 1.15 for layer in (4, 5, 6, 7)})
CAPACITANCE.update({"M8": 1.0, "M9": 1.0})


def banned_group(cell):
    """The group under which the kit update bans a cell, or None."""
    match = re.fullmatch(r"(\w+)_ASAP7_75t_SL", cell)
    if not match:
        return None
    if match.group(1).endswith("xp33"):
        return "SLVT xp33"
    if re.match(r"XN?OR2", match.group(1)):
        return "SLVT XOR2 and XNOR2"
    return None


def fail(message):
    sys.exit(f"kit update: {message}")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        return file.read()


def main():
    if len(sys.argv) != 2:
        sys.exit(USAGE)
    out = Path(sys.argv[1])
    root = Path(__file__).resolve().parent.parent
    platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    for path in (platform / "setRC.tcl", platform / "rcx_patterns.rules"):
        if not path.is_file():
            fail(f"{path} does not exist")
    written = {}

    # don't-use list
    liberty_files = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_*_SLVT_*_nldm_*.lib*"))
    lef_files = sorted((platform / "lef").glob("asap7sc7p5t_28_SL_1x_*.lef"))
    if not liberty_files or not lef_files:
        fail(f"no SLVT Liberty or LEF in {platform} ({len(liberty_files)} Liberty, {len(lef_files)} LEF)")
    liberty_cells = set()
    for path in liberty_files:
        liberty_cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(path), re.M))
    lef_cells = set()
    for path in lef_files:
        lef_cells.update(re.findall(r"^MACRO\s+(\w+)", read_text(path), re.M))
    groups = {"SLVT xp33": [], "SLVT XOR2 and XNOR2": []}
    for cell in sorted(liberty_cells | lef_cells):
        group = banned_group(cell)
        if group is None:
            continue
        if cell not in liberty_cells or cell not in lef_cells:
            fail(f"{cell} is in the {'LEF' if cell in lef_cells else 'Liberty'} only")
        groups[group].append(cell)
    for group, cells in groups.items():
        if not cells:
            fail(f"no {group} cells in {platform}")
    existing = os.environ.get("DONT_USE")
    if existing is None:
        match = re.search(r"^DONT_USE\s*\??=\s*(.+)$", (root / "flow/flow.mk").read_text(), re.M)
        if not match:
            fail("DONT_USE is neither set nor found in flow/flow.mk")
        existing = match.group(1)
    patterns = existing.split()
    if not patterns:
        fail("the flow's DONT_USE is empty")
    cells = [cell for group in groups.values() for cell in group]
    written["dont_use.txt"] = "\n".join(patterns + cells) + "\n"
    for group, members in groups.items():
        print(f"dont-use  {group}: {len(members)} cells ({members[0]} to {members[-1]})")
    print(f"dont-use  kept from the flow: {' '.join(patterns)}")

    # layer RC for estimates
    setrc = (platform / "setRC.tcl").read_text()
    common = (root / "flow/common.tcl").read_text()
    layer_rc = re.compile(r"^\s*set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", re.M)
    layers = {name: (float(r), float(c)) for name, r, c in layer_rc.findall(setrc)}
    for name, r, c in layer_rc.findall(common):
        layers.setdefault(name, (float(r), float(c)))
    missing = [name for name in CAPACITANCE if name not in layers]
    if missing:
        fail(f"no layer RC for {' '.join(missing)} in {platform / 'setRC.tcl'} or flow/common.tcl")
    vias = re.findall(r"^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)", setrc, re.M)
    if not vias:
        fail(f"no via resistance in {platform / 'setRC.tcl'}")
    routing = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)\s+-clock\s+M(\d+)-M(\d+)", common)
    wire_rc = dict((kind, (float(r), float(c))) for kind, r, c in re.findall(r"^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", setrc, re.M))
    if not routing or set(wire_rc) != {"signal", "clock"}:
        fail("routing layers in flow/common.tcl or set_wire_rc in setRC.tcl not found")
    lines = []
    for name, factor in CAPACITANCE.items():
        resistance, capacitance = layers[name]
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance:g} -capacitance {capacitance * factor:.6g}")
        print(f"layer RC  {name}: capacitance {capacitance:.6g} to {capacitance * factor:.6g} (x{factor:.2f})")
    lines += [f"set_layer_rc -via {name} -resistance {value}" for name, value in vias]

    # Placement estimates use the wire RC, not the layer RC, so the signal and clock values
    # are scaled by the capacitance-weighted factor of their routing layers.
    first_signal, last_signal, first_clock, last_clock = (int(value) for value in routing.groups())
    for kind, first, last in (("signal", first_signal, last_signal), ("clock", first_clock, last_clock)):
        names = [f"M{layer}" for layer in range(first, last + 1)]
        factor = sum(layers[name][1] * CAPACITANCE[name] for name in names) / sum(layers[name][1] for name in names)
        resistance, capacitance = wire_rc[kind]
        lines.append(f"set_wire_rc -{kind} -resistance {resistance:g} -capacitance {capacitance * factor:.6g}")
        print(f"wire RC   {kind} ({names[0]} to {names[-1]}): capacitance {capacitance:.6g} to {capacitance * factor:.6g} (x{factor:.4f})")
    written["layer_rc.tcl"] = "\n".join(lines) + "\n"

    # Extraction rules. A table row is distance, coupling, fringe and resistance, and the
    # RESOVER rows are distances and resistance only, so only columns two and three of the
    # other tables are scaled.
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
    other = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*|)$")
    scaled = {name: 0 for name in CAPACITANCE}
    kept = {name: 0 for name in CAPACITANCE}
    layer = kind = None
    expected = None
    rows = 0
    output = []
    for line_number, line in enumerate((platform / "rcx_patterns.rules").read_text().splitlines(), 1):
        stripped = line.strip()
        if expected is not None:
            if stripped == "END DIST":
                if rows != expected:
                    fail(f"rcx_patterns.rules:{line_number}: {rows} rows where DIST count says {expected}")
                expected = None
                output.append(line)
                continue
            words = stripped.split()
            if len(words) != 4:
                fail(f"rcx_patterns.rules:{line_number}: unparsed row '{line}'")
            values = [float(word) for word in words]
            rows += 1
            name = f"M{layer}"
            factor = CAPACITANCE.get(name, 1.0)
            if kind != "RESOVER" and factor != 1.0:
                words[1] = f"{values[1] * factor:g}"
                words[2] = f"{values[2] * factor:g}"
                scaled[name] += 1
            elif name in kept:
                kept[name] += 1
            output.append(" ".join(words))
            continue
        match = header.match(stripped)
        if match:
            layer, kind = int(match.group(1)), match.group(2)
        elif stripped.startswith("DIST count"):
            count = re.match(r"DIST count (\d+) width \S+$", stripped)
            if not count or layer is None:
                fail(f"rcx_patterns.rules:{line_number}: unparsed table header '{line}'")
            expected = int(count.group(1))
            rows = 0
        elif not other.match(stripped):
            fail(f"rcx_patterns.rules:{line_number}: unparsed line '{line}'")
        output.append(line)
    if expected is not None:
        fail("rcx_patterns.rules ends inside a table")
    for name, factor in CAPACITANCE.items():
        if factor != 1.0 and scaled[name] == 0:
            fail(f"no capacitance rows for {name} in rcx_patterns.rules")
        print(f"rules     {name}: {scaled[name]} rows scaled x{factor:.2f}, {kept[name]} rows kept")
    written["rcx_patterns.rules"] = "\n".join(output) + "\n"

    # nothing is written unless every part was found
    out.mkdir(parents=True, exist_ok=True)
    for name, text in written.items():
        (out / name).write_text(text)
    print(f"written to {out}: {', '.join(written)}")


if __name__ == "__main__":
    main()
