# Writes bad copies of the levels' databases, each of which
# scripts/check_targets.py must fail on.
import argparse
import math
import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        print(f"cannot read {path}")
        sys.stdout.flush()
        os._exit(1)
    return db, db.getChip().getBlock()


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE" and not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            yield inst


# slvt share pushed to 35% by swapping cells to their SLVT twins
def swap_to_slvt(path, out):
    db, block = load(path)
    cells = list(standard_cells(block))
    wanted = math.ceil(0.35 * len(cells))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
    print(f"slvt: {slvt} of {len(cells)} cells swapped or already SLVT")
    odb.write_db(db, out)


# utilization raised 5 points by unconnected buffers at the core's corner,
# which no stage of the flow would name so
def add_cells(path, out):
    db, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    buffer = db.findMaster("BUFx24_ASAP7_75t_R")
    count = math.ceil(0.05 * core.dx() * core.dy() / (buffer.getWidth() * buffer.getHeight()))
    for index in range(count):
        inst = odb.dbInst_create(block, buffer, f"bad_buffer_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
    print(f"utilization: {count} extra {buffer.getName()}, {count * buffer.getWidth() * buffer.getHeight() / dbu / dbu:.0f} um2")
    odb.write_db(db, out)


# u_bank3 moved 20 um east, away from u_bank2
def move_partition(path, out):
    db, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    inst = block.findInst("u_bank3")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 20 * dbu, y)
    inst.setPlacementStatus("FIRM")
    print(f"channels: u_bank3 moved from x {x / dbu:.2f} to {(x + 20 * dbu) / dbu:.2f} um")
    odb.write_db(db, out)


parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True)
parser.add_argument("--bank-floorplan", required=True)
parser.add_argument("--top")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

swap_to_slvt(arguments.bank, os.path.join(arguments.out, "bank_slvt.odb"))
add_cells(arguments.bank_floorplan, os.path.join(arguments.out, "bank_utilization.odb"))
add_cells(arguments.bank, os.path.join(arguments.out, "bank_unknown_cells.odb"))
if arguments.top:
    move_partition(arguments.top, os.path.join(arguments.out, "top_channel.odb"))
sys.stdout.flush()
os._exit(0)
