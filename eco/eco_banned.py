import os
import sys
from pathlib import Path

import odb

USAGE = "usage: openroad -python -exit eco/eco_banned.py DATABASE DONT_USE_LIST [--report FILE]"


def leave(code):
    # the OpenDB bindings report every copied rectangle as a leak at exit
    sys.stdout.flush()
    os._exit(code)


def stop(message):
    print(f"FAIL  {message}")
    leave(2)


arguments = []
report = None
words = iter(sys.argv[1:])
for word in words:
    if word == "--report":
        report = next(words, None)
        if report is None:
            stop(f"--report needs a file\n{USAGE}")
    elif word.startswith("--"):
        stop(f"unknown option {word}\n{USAGE}")
    else:
        arguments.append(word)
if len(arguments) != 2:
    stop(USAGE)
database, listing = (Path(argument) for argument in arguments)
for path in (database, listing):
    if not path.is_file():
        stop(f"{path} does not exist")

# The list holds the flow's own patterns, such as the hold cells that repair releases on
# purpose, and the update's banned cells by full name. Only the names are counted.
banned = {line.strip() for line in listing.read_text().splitlines() if line.strip() and "*" not in line}
if not banned:
    stop(f"{listing} names no banned cell")

db = odb.dbDatabase.create()
odb.read_db(db, str(database))
if db.getChip() is None or db.getChip().getBlock() is None:
    stop(f"{database} holds no block")
counts = {}
cells = 0
for inst in db.getChip().getBlock().getInsts():
    cells += 1
    name = inst.getMaster().getName()
    if name in banned:
        counts[name] = counts.get(name, 0) + 1
if cells == 0:
    stop(f"{database} holds no instances")

total = sum(counts.values())
lines = [f"{database}: {cells} instances, {len(banned)} banned cells in {listing.name}"]
lines += [f"  {name:<28} {count:>6}" for name, count in sorted(counts.items())]
lines.append(f"{'PASS' if total == 0 else 'FAIL'}  {total} banned instances")
text = "\n".join(lines) + "\n"
print(text, end="")
if report:
    Path(report).parent.mkdir(parents=True, exist_ok=True)
    Path(report).write_text(text)
leave(0 if total == 0 else 1)
