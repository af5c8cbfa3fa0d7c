import argparse
import os
import re
import sys

import odb

LEVELS = ("svx_bank", "svx_walker", "svx_slice")

SLVT_LIMIT = 28.0
UTILIZATION_TARGETS = {"svx_bank": 46.0, "svx_walker": 48.0}
UTILIZATION_TOLERANCE = 2.0
ROW = ("u_bank0", "u_bank1", "u_walker", "u_bank2", "u_bank3")
CHANNEL_LIMIT = 12.0

failures = 0


def report(passed, message):
    global failures
    if passed:
        print(f"PASS  {message}")
    else:
        print(f"FAIL  {message}")
        failures += 1


# Fill and decap cells are left out of both figures, taps and macros out of the
# SLVT share.
def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if master.getType() in ("CORE_SPACER", "ENDCAP") or re.match(r"(FILLER|DECAP)", name):
        return "fill"
    return "cell"


def check_slvt(level, block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        if kind(inst.getMaster()) == "cell":
            cells += 1
            if inst.getMaster().getName().endswith("_SL"):
                slvt += 1
    if cells == 0:
        report(False, f"{level} slvt: no standard cells in the database")
        return
    share = 100.0 * slvt / cells
    report(share <= SLVT_LIMIT,
           f"{level} slvt {share:.1f}% ({slvt} of {cells} standard cells), at most {SLVT_LIMIT:.0f}%")


def check_utilization(level, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() / dbu * core.dy() / dbu
    area = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area[kind(master)] += master.getWidth() / dbu * master.getHeight() / dbu
    if core_area <= 0:
        report(False, f"{level} utilization: the core has no area")
        return
    utilization = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / core_area
    figure = (f"{level} utilization {utilization:.1f}% (cells {area['cell']:.0f}, taps {area['tap']:.0f}, "
              f"macros {area['macro']:.0f} um2 over a core of {core_area:.0f} um2)")
    if level not in UTILIZATION_TARGETS:
        print(f"note  {figure}, no target at this level")
        return
    target = UTILIZATION_TARGETS[level]
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{figure}, target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points")


def check_channels(level, block):
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for name in ROW:
        inst = block.findInst(name)
        if inst is None:
            report(False, f"{level} channels: no partition {name}")
            continue
        if not inst.isPlaced():
            report(False, f"{level} channels: partition {name} is not placed")
            continue
        boxes[name] = inst.getBBox()
    if len(boxes) != len(ROW):
        return

    order = sorted(ROW, key=lambda name: boxes[name].xMin() + boxes[name].xMax())
    report(tuple(order) == ROW, f"{level} partitions west to east: {' '.join(order)}")
    for west, east in zip(order, order[1:]):
        gap = (boxes[east].xMin() - boxes[west].xMax()) / dbu
        report(0.0 <= gap <= CHANNEL_LIMIT,
               f"{level} channel {west} to {east} {gap:.2f} um, between 0 and {CHANNEL_LIMIT:.0f} um")


def check_database(path, expected=None):
    db = odb.dbDatabase.create()
    try:
        loaded = odb.read_db(db, path)
    except Exception as error:
        report(False, f"cannot read {path}: {error}")
        return
    chip = loaded.getChip() if loaded is not None else None
    block = chip.getBlock() if chip is not None else None
    if block is None:
        report(False, f"cannot read a block from {path}")
        return
    level = block.getName()
    print(f"      {level} from {path}")
    if level not in LEVELS or (expected is not None and level != expected):
        report(False, f"{path} holds block {level}, expected {expected or ' or '.join(LEVELS)}")
        return

    check_slvt(level, block)
    check_utilization(level, block)
    if level == "svx_slice":
        check_channels(level, block)
    odb.dbDatabase.destroy(db)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--not-built", action="append", default=[], choices=LEVELS)
    parser.add_argument("databases", nargs="*")
    arguments = parser.parse_args()

    if arguments.databases:
        for path in arguments.databases:
            if os.path.isfile(path):
                check_database(path)
            else:
                report(False, f"missing {path}")
    else:
        for level in LEVELS:
            path = os.path.join(arguments.build, level, f"{arguments.stage}.odb")
            if os.path.isfile(path):
                check_database(path, level)
            elif level in arguments.not_built:
                print(f"note  {level} not built yet, no {path}")
            else:
                report(False, f"missing {path}")

    # openroad turns sys.exit into a traceback, so the script leaves by os._exit
    print(f"check_targets: {failures} failures")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
