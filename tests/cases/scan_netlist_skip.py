import re
import sys

USAGE = "usage: python3 tests/cases/scan_netlist_skip.py NETLIST OUT_NETLIST"

if len(sys.argv) != 3:
    sys.exit(USAGE)
text = open(sys.argv[1]).read()

# scan flops with their SI and QN nets
statement = re.compile(r"^ (SDF[HL]x\d_ASAP7_75t_\w+) (\S+)\s+\((.*?)\);\n", re.M | re.S)
flops = {}
for match in statement.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(3)))
    flops[match.group(2)] = (match.span(), pins)
owner = {pins["QN"].strip(): name for name, (_, pins) in flops.items()}

# A flop whose scan input comes from a flop that itself follows a flop takes the earlier
# flop's QN instead, so that its chain is one flop short.
for name, (span, pins) in sorted(flops.items())[1000:]:
    skipped = owner.get(pins["SI"].strip())
    if skipped is not None and owner.get(flops[skipped][1]["SI"].strip()) is not None:
        earlier = flops[skipped][1]["SI"].strip()
        body = text[span[0]:span[1]].replace(f".SI({pins['SI']})", f".SI({earlier})")
        text = text[:span[0]] + body + text[span[1]:]
        print(f"{name} skips {skipped}")
        break
else:
    sys.exit("no flop to skip")
open(sys.argv[2], "w").write(text)
