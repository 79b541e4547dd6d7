import json
import re
import sys
from collections import Counter
from pathlib import Path

USAGE = "usage: python3 scripts/size_table.py SIZE_DIR FLAT_STAT [--rst]"

# The table maps each unit on its own, and so lies above the flat synthesis, whose mapping
# crosses unit boundaries. The table is rejected beyond these gaps.
CELL_MARGIN_PCT = 8.0
REGISTER_MARGIN_PCT = 0.5
LARGE_REGISTER_BITS = 512

MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256")
WRAPPERS = ("pb_sram_data", "pb_sram_link", "pb_sram_template")
SYNCHRONISERS = ("pb_reset_sync", "pb_sync")

# first match wins
UNITS = [
    ("lanes", "pb_lane x4", r"g_lane\["),
    ("writer", "pb_write", r"u_write\b"),
    ("allocator", "pb_alloc", r"u_alloc\b"),
    ("bank scheduler", "pb_bank_sched", r"u_sched\b"),
    ("link pipelines", "pb_link x4", r"g_link\["),
    ("read engine", "pb_read", r"u_read\b"),
    ("edit engines", "pb_edit_engine x{engines}", r"u_rewrite\.u_datapath\.g_engine\["),
    ("TTL and checksum", "pb_ttl_csum", r"u_rewrite\.u_datapath\.u_ttl_csum\b"),
    ("alignment shifter", "pb_align_shift", r"u_rewrite\.u_datapath\.u_align_shift\b"),
    ("template merge", "pb_template_merge", r"u_rewrite\.u_datapath\.u_template_merge\b"),
    ("rewrite datapath", "pb_rewrite_datapath", r"u_rewrite\.u_datapath\b"),
    ("rewrite control", "pb_rewrite", r"u_rewrite\b"),
    ("template store", "pb_template", r"u_template\b"),
    ("hazard scoreboard", "pb_hazard", r"u_hazard\b"),
    ("status", "pb_status", r"u_status\b"),
    ("APB registers", "pb_apb", r"u_apb\b"),
    ("packet queue", "pb_packet_queue", r"u_packet_queue\b"),
]
WRAPPER_UNIT = ("SRAM wrappers", "pb_sram_data x16, pb_sram_link x4, pb_sram_template x2")
SYNCHRONISER_UNIT = ("reset synchronisers", "pb_reset_sync x2, pb_sync x2")
TOP_UNIT = ("top glue", "cullera_pb")


def split_name(module, top):
    name = module.lstrip("\\")
    if "$" not in name:
        return name, ""
    kind, path = name.split("$", 1)
    if path == top:
        return kind, ""
    if not path.startswith(top + "."):
        sys.exit(f"FAIL  {name}: path outside {top}")
    return kind, path[len(top) + 1:]


def unit_of(kind, path):
    if kind in WRAPPERS:
        return WRAPPER_UNIT
    for label, modules, pattern in UNITS:
        if re.match(pattern, path):
            return label, modules
    if kind in SYNCHRONISERS and "." not in path:
        return SYNCHRONISER_UNIT
    if path == "":
        return TOP_UNIT
    sys.exit(f"FAIL  no unit for instance {path} ({kind})")


def read_hierarchy(path, top):
    if not path.exists():
        sys.exit(f"FAIL  {path} does not exist")
    modules = json.loads(path.read_text())["modules"]
    names = {name.lstrip("\\") for name in modules}
    cells, registers, macros = Counter(), Counter(), Counter()
    engines = 0
    owners = {}
    for name, figures in modules.items():
        kind, instance = split_name(name, top)
        unit = unit_of(kind, instance)
        owners[instance] = unit
        if kind == "pb_edit_engine":
            engines += 1
        for cell, count in figures["num_cells_by_type"].items():
            if cell in names or cell.startswith("$"):
                continue
            if cell in MACROS:
                macros[unit] += count
                continue
            cells[unit] += count
            if cell.startswith("DFF"):
                registers[unit] += count
    if top not in owners and "" not in owners:
        sys.exit(f"FAIL  {path} has no module {top}")
    return cells, registers, macros, engines, owners


def read_flat(path):
    if not path.exists():
        sys.exit(f"FAIL  {path} does not exist")
    total = macros = registers = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[-1] == "cells" and fields[0].isdigit():
            total = int(fields[0])
            macros = registers = 0
        elif total is not None and len(fields) == 3 and fields[0].isdigit():
            if fields[2] in MACROS:
                macros += int(fields[0])
            elif fields[2].startswith("DFF"):
                registers += int(fields[0])
    if total is None:
        sys.exit(f"FAIL  no cell count in {path}")
    return total - macros, registers


def large_registers(path, top, owners):
    if not path.exists():
        sys.exit(f"FAIL  {path} does not exist")
    groups = Counter()
    for line in path.read_text().splitlines():
        if "/" not in line:
            continue
        module, cell = line.strip().split("/", 1)
        _, instance = split_name(module, top)
        register = re.sub(r"\$_.*$", "", cell.lstrip("\\"))
        register = re.sub(r"(\[\d+\])+$", "", register)
        name = re.sub(r"\[\d+\]", "[*]", f"{instance}.{register}" if instance else register)
        groups[(owners[instance][0], name)] += 1
    return [(unit, name, bits) for (unit, name), bits in groups.most_common() if bits >= LARGE_REGISTER_BITS]


def main():
    arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
    if len(arguments) != 2:
        sys.exit(USAGE)
    size_dir, flat_stat = Path(arguments[0]), Path(arguments[1])
    top = "cullera_pb"

    cells, registers, macros, engines, owners = read_hierarchy(size_dir / "hierarchy.json", top)
    flat_cells, flat_registers = read_flat(flat_stat)
    order = [(label, modules.format(engines=engines)) for label, modules, _ in UNITS]
    order += [WRAPPER_UNIT, SYNCHRONISER_UNIT, TOP_UNIT]
    keys = {label: (label, modules) for label, modules, _ in UNITS}
    rows = []
    for label, modules in order:
        key = keys.get(label, (label, modules))
        rows.append((label, modules, cells[key], registers[key], macros[key]))
    total_cells = sum(cells.values())
    total_registers = sum(registers.values())

    if "--rst" in sys.argv:
        print(".. list-table::\n   :header-rows: 1\n   :widths: 34 36 15 15\n")
        print("   * - unit\n     - modules\n     - cells\n     - flip-flops")
        for label, modules, count, flops, _ in rows:
            modules = re.sub(r"\b(pb_\w+|cullera_pb)\b", r"``\1``", modules)
            print(f"   * - {label}\n     - {modules}\n     - {count:,}\n     - {flops:,}")
        print(f"   * - total\n     -\n     - {total_cells:,}\n     - {total_registers:,}")
    else:
        print(f"{'unit':30} {'modules':48} {'cells':>8} {'flops':>7} {'macros':>6}")
        for label, modules, count, flops, macro_count in rows:
            print(f"{label:30} {modules:48} {count:8,} {flops:7,} {macro_count:6}")
        print(f"{'total':79} {total_cells:8,} {total_registers:7,} {sum(macros.values()):6}")

    # the table alone goes to stdout in --rst mode, for pasting into the specification
    report = sys.stderr if "--rst" in sys.argv else sys.stdout

    print(f"\nregister groups of {LARGE_REGISTER_BITS} bits or more", file=report)
    for unit, name, bits in large_registers(size_dir / "registers.txt", top, owners):
        print(f"  {bits:6,}  {unit:30} {name}", file=report)

    cell_gap = 100.0 * (total_cells - flat_cells) / flat_cells
    register_gap = 100.0 * (total_registers - flat_registers) / flat_registers
    print(f"\nflat synthesis: {flat_cells:,} cells, {flat_registers:,} flip-flops ({flat_stat})", file=report)
    failures = 0
    for what, gap, margin in (("cells", cell_gap, CELL_MARGIN_PCT), ("flip-flops", register_gap, REGISTER_MARGIN_PCT)):
        verdict = "pass" if abs(gap) <= margin else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {what}: table {gap:+.2f}% against the flat synthesis (at most {margin}%)", file=report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
