import os
import sys

import odb

# Writes three databases that scripts/check_layout.py must fail, each on one item:
#   dense_floorplan.odb  an extra data macro in the floorplan, 56.1% starting utilisation (a)
#   extra_slvt.odb       56,000 unplaced SLVT inverters, which are not banned (b)
#   extra_xp33.odb       4,000 unplaced SLVT xp33 NAND gates, about 4.3% banned (c)
if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -exit tests/cases/make_bad_layout.py PLACED_DB FLOORPLAN_DB OUT_DIR")
placed, floorplan, out = sys.argv[1:]
os.makedirs(out, exist_ok=True)


def copy_with(source, master_name, count, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"{master_name} is not in {source}")
    for index in range(count):
        odb.dbInst_create(block, master, f"bad_case_{index}")
    odb.write_db(db, os.path.join(out, target))
    print(f"{target}: {count} x {master_name} added to {source}")


copy_with(floorplan, "fakeram_256x128", 1, "dense_floorplan.odb")
copy_with(placed, "INVx1_ASAP7_75t_SL", 56000, "extra_slvt.odb")
copy_with(placed, "NAND2xp33_ASAP7_75t_SL", 4000, "extra_xp33.odb")
sys.stdout.flush()
os._exit(0)
