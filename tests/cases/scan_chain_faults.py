import sys

import odb

USAGE = "usage: openroad -python -exit tests/cases/scan_chain_faults.py skip|unbalance|latch|stray STITCHED_ODB OUT_ODB"

if len(sys.argv) != 4 or sys.argv[1] not in ("skip", "unbalance", "latch", "stray"):
    sys.exit(USAGE)
fault, source_path, out_path = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()


def scan_load(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" or (iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("DLL")):
            return iterm
    return None


def chain(index):
    pins = []
    pin = scan_load(block.findBTerm(f"scan_in[{index}]").getNet())
    while pin is not None:
        pins.append(pin)
        output = "Q" if pin.getMTerm().getName() == "D" else "QN"
        pin = scan_load(pin.getInst().findITerm(output).getNet())
    return pins


# the buffer input that carries a chain's last QN to scan_out
def tail(index):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    while True:
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0]
        pin = driver.getInst().findITerm("A")
        if pin is None:
            sys.exit(f"scan_out[{index}] is not buffered")
        inner = [iterm for iterm in pin.getNet().getITerms() if iterm.isOutputSignal()][0]
        if inner.getMTerm().getName() == "QN":
            return pin
        net = pin.getNet()


def move(pin, net):
    pin.disconnect()
    pin.connect(net)


# chain 3 steps over its 600th flop, which is left out of every chain
if fault == "skip":
    pins = chain(3)
    flop = pins[600].getInst()
    move(pins[601], pins[600].getNet())
    move(pins[600], flop.findITerm("QN").getNet())

# the last 100 flops of chain 0 move to the end of chain 1
if fault == "unbalance":
    first = chain(0)
    second = chain(1)
    end_first = tail(0)
    end_second = tail(1)
    segment_end = end_first.getNet()
    move(end_first, first[-101].getInst().findITerm("QN").getNet())
    move(first[-100], end_second.getNet())
    move(end_second, segment_end)

# the lockup latch is bypassed
if fault == "latch":
    latches = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DLL")]
    if not latches:
        sys.exit("no lockup latch")
    latch = latches[0]
    held = latch.findITerm("Q").getNet()
    move(scan_load(held), latch.findITerm("D").getNet())
    odb.dbInst.destroy(latch)
    odb.dbNet.destroy(held)

# scan_in[2] also drives the scan input of the second flop of chain 2
if fault == "stray":
    pins = chain(2)
    move(pins[1], block.findBTerm("scan_in[2]").getNet())

odb.write_db(database, out_path)
print(f"{fault}: written {out_path}")
