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


def area_um2(master, dbu):
    return master.getWidth() / dbu * master.getHeight() / dbu


def utilization_figure(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() / dbu * core.dy() / dbu
    area = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area[kind(master)] += area_um2(master, dbu)
    total = area["cell"] + area["tap"] + area["macro"]
    return core_area, area, (100.0 * total / core_area if core_area > 0 else 0.0)


# Cells that the stages after the floorplan add, by the names that the flow
# and the resizer give them and the masters that such cells must have. Port
# buffers count with the taps and with the netlist's own cells, resized or
# taken out.
GROWTH_KINDS = ("clock tree cells", "hold buffers", "repair buffers", "scan and lockup cells", "taps and others")
ADDED_CELLS = (
    ("clock tree cells", r"(clkbuf_|clkload\d|delaybuf_|clkmem_|clkpad_|clkdrv_|clktrunk_)", r"(BUF|INV|CKINV)"),
    ("hold buffers", r"hold\d+$", r"(BUF|HB)"),
    ("repair buffers", r"(place|rebuffer|split|wire|load_slew|max_cap|max_length|fanout)\d+$", r"(BUF|INV)"),
    ("repair buffers", r"clone\d+$", r"(?!SDF|DFF|DLL|DHL|ICG|TAP|FILLER|DECAP)"),
    ("repair buffers", r"(chrep_|eco_slew_)\d+$", r"BUF"),
    ("scan and lockup cells", r"scan_lockup_\d+_\d+$", r"DLL"),
    ("scan and lockup cells", r"scan_out_buffer_\d+$", r"BUF"),
    ("taps and others", r"(input|output)\d+$", r"BUF"),
)


def added_kind(name, master):
    for label, name_pattern, master_pattern in ADDED_CELLS:
        if re.match(name_pattern, name) and re.match(master_pattern, master):
            return label
    return None


def growth(block, floorplan):
    dbu = block.getDbUnitsPerMicron()
    before = {}
    for inst in floorplan.getInsts():
        if kind(inst.getMaster()) != "fill":
            before[inst.getName()] = area_um2(inst.getMaster(), floorplan.getDbUnitsPerMicron())
    area = {label: 0.0 for label in GROWTH_KINDS}
    count = {label: 0 for label in GROWTH_KINDS}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if kind(master) == "fill":
            continue
        name = inst.getName()
        size = area_um2(master, dbu)
        if name in before:
            # netlist cells, taps and macros, resized or not
            area["taps and others"] += size - before.pop(name)
            continue
        label = added_kind(name, master.getName())
        if label is None:
            unknown.append(f"{name} ({master.getName()})")
            continue
        area[label] += size
        count[label] += 1
    # netlist cells taken out, the synthesis buffers among them
    area["taps and others"] -= sum(before.values())
    return area, count, unknown


def check_utilization(level, block, floorplan, stage):
    if floorplan is None:
        report(False, f"{level} utilization: no floorplan database to measure the target on")
        return
    core_area, area, utilization = utilization_figure(floorplan)
    if core_area <= 0:
        report(False, f"{level} utilization: the core has no area")
        return
    figure = (f"{level} utilization at the floorplan {utilization:.1f}% (cells {area['cell']:.0f}, taps {area['tap']:.0f}, "
              f"macros {area['macro']:.0f} um2 over a core of {core_area:.0f} um2)")
    if level not in UTILIZATION_TARGETS:
        print(f"note  {figure}, no target at this level")
    else:
        target = UTILIZATION_TARGETS[level]
        report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
               f"{figure}, target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points")

    stage_core, _, stage_utilization = utilization_figure(block)
    if abs(stage_core - core_area) > 0.01:
        report(False, f"{level} utilization: core of {stage_core:.0f} um2 at {stage}, {core_area:.0f} um2 at the floorplan")
        return
    print(f"note  {level} utilization at {stage} {stage_utilization:.1f}% "
          f"({stage_utilization - utilization:+.1f} points after the floorplan)")
    added, count, unknown = growth(block, floorplan)
    for label in GROWTH_KINDS:
        cells = f", {count[label]} cells added" if count[label] else ""
        print(f"note  {level} growth by {label}: {added[label]:+.1f} um2, "
              f"{100.0 * added[label] / core_area:+.2f} points{cells}")
    report(not unknown, f"{level} cells at {stage} of a known kind ({len(unknown)} unknown"
           + (f", first {', '.join(unknown[:3])})" if unknown else ")"))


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


def read_block(path):
    db = odb.dbDatabase.create()
    try:
        loaded = odb.read_db(db, path)
    except Exception as error:
        report(False, f"cannot read {path}: {error}")
        return None
    chip = loaded.getChip() if loaded is not None else None
    block = chip.getBlock() if chip is not None else None
    if block is None:
        report(False, f"cannot read a block from {path}")
    return block


# The utilization target is measured on the floorplan database beside the
# checked one, unless another is named.
def check_database(path, expected=None, floorplan_path=None):
    block = read_block(path)
    if block is None:
        return
    level = block.getName()
    print(f"      {level} from {path}")
    if level not in LEVELS or (expected is not None and level != expected):
        report(False, f"{path} holds block {level}, expected {expected or ' or '.join(LEVELS)}")
        return

    check_slvt(level, block)
    floorplan_path = floorplan_path or os.path.join(os.path.dirname(path), "2_floorplan.odb")
    floorplan = None
    if os.path.isfile(floorplan_path):
        floorplan = read_block(floorplan_path)
        print(f"      {level} floorplan from {floorplan_path}")
        if floorplan is not None and floorplan.getName() != level:
            report(False, f"{floorplan_path} holds block {floorplan.getName()}, expected {level}")
            floorplan = None
    stage = os.path.splitext(os.path.basename(path))[0]
    check_utilization(level, block, floorplan, stage)
    if level == "svx_slice":
        check_channels(level, block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--not-built", action="append", default=[], choices=LEVELS)
    parser.add_argument("--floorplan")
    parser.add_argument("databases", nargs="*")
    arguments = parser.parse_args()

    if arguments.databases:
        for path in arguments.databases:
            if os.path.isfile(path):
                check_database(path, floorplan_path=arguments.floorplan)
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
