import re
import sys

# Copies a flat netlist with wr_ready driven from a flop that is never reset (its D is its own
# output), so the four-state simulation must report wr_ready as X.
if len(sys.argv) != 3:
    sys.exit("usage: python3 tests/cases/make_bad_netlist.py NETLIST OUT")
text = open(sys.argv[1]).read()
drivers = re.findall(r"\.(?:Y|QN|Q)\(wr_ready\)", text)
if len(drivers) != 1:
    sys.exit(f"expected one cell output on wr_ready, found {len(drivers)}")
text = re.sub(r"\.(Y|QN|Q)\(wr_ready\)", r".\1(wr_ready_logic)", text)
text = re.sub(r"^(\s*wire wr_ready;)$", r"\1\n  wire wr_ready_logic;\n  wire stuck_qn;", text, count=1, flags=re.M)
if "wire stuck_qn;" not in text:
    sys.exit("no declaration of wr_ready to follow")
flop = """  DFFHQNx1_ASAP7_75t_R stuck_flop (.CLK(clk), .D(stuck_qn), .QN(stuck_qn));
  BUFx2_ASAP7_75t_R stuck_buffer (.A(stuck_qn), .Y(wr_ready));
endmodule"""
head, tail = text.rsplit("endmodule", 1)
open(sys.argv[2], "w").write(head + flop + tail)
print(f"wrote {sys.argv[2]}")
