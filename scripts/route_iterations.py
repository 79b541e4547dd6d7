import re
import sys

USAGE = "usage: python3 scripts/route_iterations.py ROUTE_LOG"

if len(sys.argv) != 2:
    sys.exit(USAGE)

rows = []
iteration = None
for line in open(sys.argv[1]):
    match = re.search(r"Start (\d+)(?:st|nd|rd|th) optimization iteration", line)
    if match:
        iteration = int(match.group(1))
        rows.append({"iteration": iteration})
        continue
    if iteration is None:
        continue
    match = re.search(r"Number of violations = (\d+)", line)
    if match:
        rows[-1]["violations"] = int(match.group(1))
    match = re.search(r"cpu time = (\S+), elapsed time = (\S+), memory = ([\d.]+) \(MB\), peak = ([\d.]+)", line)
    if match and "violations" in rows[-1] and "elapsed" not in rows[-1]:
        rows[-1]["elapsed"] = match.group(2)
        rows[-1]["peak"] = float(match.group(4)) / 1024

if not rows:
    sys.exit(f"{sys.argv[1]}: no router iteration found")
print(f"{'iteration':>9} {'violations':>10} {'elapsed':>9} {'peak GB':>8}")
for row in rows:
    if "violations" not in row:
        print(f"{row['iteration']:9d} {'running':>10}")
        continue
    print(f"{row['iteration']:9d} {row['violations']:10d} {row.get('elapsed', '?'):>9} {row.get('peak', 0):8.1f}")
