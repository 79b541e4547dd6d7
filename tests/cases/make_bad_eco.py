import os
import sys

import odb

# Writes two copies of an ECO database that the ECO's checks must fail:
#   banned_left.odb  one LVT twin of a banned cell put back to its SLVT master (eco/eco_banned.py)
#   moved_share.odb  every sixth standard cell moved by one site, 16.7% moved (eco/eco_share.py)
#   macro_moved.odb  one SRAM moved up by one row (eco/eco_share.py)
# A third argument writes that one case only.
CASES = ("banned_left", "moved_share", "macro_moved")
if len(sys.argv) not in (3, 4) or sys.argv[3:] and sys.argv[3] not in CASES:
    sys.exit(f"usage: openroad -python -exit tests/cases/make_bad_eco.py ECO_DB OUT_DIR [{'|'.join(CASES)}]")
source, out = sys.argv[1:3]
cases = sys.argv[3:] or CASES
os.makedirs(out, exist_ok=True)
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    return db, db.getChip().getBlock()


if "banned_left" in cases:
    db, block = load()
    put_back = None
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == "NAND2xp33_ASAP7_75t_L":
            put_back = inst
            break
    if put_back is None:
        sys.exit(f"no NAND2xp33_ASAP7_75t_L in {source}")
    put_back.swapMaster(db.findMaster("NAND2xp33_ASAP7_75t_SL"))
    odb.write_db(db, os.path.join(out, "banned_left.odb"))
    print(f"banned_left.odb: {put_back.getName()} back to NAND2xp33_ASAP7_75t_SL")
    odb.dbDatabase.destroy(db)

if "moved_share" in cases:
    db, block = load()
    site = block.getRows()[0].getSite().getWidth()
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL_TYPES)]
    for inst in cells[::6]:
        x, y = inst.getLocation()
        inst.setLocation(x + site, y)
    odb.write_db(db, os.path.join(out, "moved_share.odb"))
    print(f"moved_share.odb: {len(cells[::6])} of {len(cells)} standard cells moved by one site")
if "macro_moved" in cases:
    db, block = load()
    macro = next((inst for inst in block.getInsts() if inst.getMaster().isBlock()), None)
    if macro is None:
        sys.exit(f"no macro in {source}")
    row = block.getRows()[0].getSite().getHeight()
    x, y = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x, y + row)
    odb.write_db(db, os.path.join(out, "macro_moved.odb"))
    print(f"macro_moved.odb: {macro.getName()} moved up by one row")
    odb.dbDatabase.destroy(db)
sys.stdout.flush()
os._exit(0)
