import os
import sys
from pathlib import Path

import odb

USAGE = "usage: openroad -python -exit eco/eco_share.py CLOSED_DB ECO_DB [--max PERCENT] [--report FILE]"
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def leave(code):
    # the OpenDB bindings report every copied rectangle as a leak at exit
    sys.stdout.flush()
    os._exit(code)


def stop(message):
    print(f"FAIL  {message}")
    leave(2)


arguments = []
options = {"--max": "15", "--report": None}
words = iter(sys.argv[1:])
for word in words:
    if word in options:
        options[word] = next(words, None)
        if options[word] is None:
            stop(f"{word} needs a value\n{USAGE}")
    elif word.startswith("--"):
        stop(f"unknown option {word}\n{USAGE}")
    else:
        arguments.append(word)
if len(arguments) != 2:
    stop(USAGE)
try:
    limit = float(options["--max"])
except ValueError:
    stop(f"--max {options['--max']} is not a number")


def read_cells(path):
    """Master, place and orientation of every standard cell and of every macro, taps and fill aside."""
    if not Path(path).is_file():
        stop(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{path} holds no block")
    cells = {}
    macros = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        place = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
        if master.isBlock():
            macros[inst.getName()] = place
        elif not master.getType().startswith(PHYSICAL_TYPES):
            cells[inst.getName()] = place
    if not cells:
        stop(f"{path} holds no standard cells")
    odb.dbDatabase.destroy(db)
    return cells, macros


closed_path, eco_path = arguments
closed, closed_macros = read_cells(closed_path)
eco, eco_macros = read_cells(eco_path)

# the SRAMs stay exactly where the closed database has them
macro_changes = sorted(name for name in set(closed_macros) | set(eco_macros)
                       if closed_macros.get(name) != eco_macros.get(name))

# each changed cell counts once, in the first kind that applies
added = sorted(set(eco) - set(closed))
removed = sorted(set(closed) - set(eco))
resized = []
moved = []
for name in sorted(set(closed) & set(eco)):
    if eco[name][0] != closed[name][0]:
        resized.append(name)
    elif eco[name][1:] != closed[name][1:]:
        moved.append(name)
changed = len(added) + len(removed) + len(resized) + len(moved)
share = 100.0 * changed / len(closed)
shifted = [name for name in resized if eco[name][1:] != closed[name][1:]]
swapped = sum(1 for name in resized if closed[name][0].endswith("_SL") and eco[name][0] == closed[name][0][:-3] + "_L")

lines = [
    f"closed  {closed_path}: {len(closed)} standard cells",
    f"eco     {eco_path}: {len(eco)} standard cells",
    "",
    f"{'kind':<10} {'cells':>7} {'share':>8}",
]
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    lines.append(f"{kind:<10} {len(names):>7} {100.0 * len(names) / len(closed):>7.2f}%")
lines.append(f"{'changed':<10} {changed:>7} {share:>7.2f}%")
lines.append("")
lines.append(f"resized from SLVT to the LVT cell of the same name: {swapped}")
lines.append(f"resized and moved: {len(shifted)}")
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    if names:
        lines.append(f"first {kind}: {' '.join(names[:5])}")
if shifted:
    # as the netlist names them, without the database's escapes
    lines.append(f"resized and moved: {' '.join(name.replace(chr(92), '') for name in shifted)}")
lines.append(f"macros: {len(closed_macros)} in the closed database, {len(macro_changes)} added, removed, resized or moved")
if macro_changes:
    lines.append(f"FAIL  macros changed: {' '.join(macro_changes[:5])}")
verdict = "PASS" if share <= limit and not macro_changes else "FAIL"
bound = "within" if share <= limit else "over"
lines.append(f"{verdict}  {changed} changed standard cells, {share:.2f}% of the closed database's {len(closed)}, {bound} the limit of {limit:g}%")
text = "\n".join(lines) + "\n"
print(text, end="")
if options["--report"]:
    Path(options["--report"]).parent.mkdir(parents=True, exist_ok=True)
    Path(options["--report"]).write_text(text)
leave(0 if verdict == "PASS" else 1)
