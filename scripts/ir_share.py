#!/usr/bin/env python3
"""Static drop of each level against its share of the slice's 3% limit."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PARTITIONS = {"svx_bank": 1.0, "svx_walker": 1.0}
TOP = "svx_slice"
TOP_LIMIT = 2.0
TOTAL_LIMIT = 3.0

ITEM = re.compile(r"^drop/(\S+)$")
TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at ")


class Missing(Exception):
    pass


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{what} is not a number ({value!r})")
    return float(value)


def drops(folder, level):
    """{net: (percent, millivolts)} from the level's sign-off report."""
    path = folder / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read ({error})")
    if report.get("early"):
        raise Missing(f"{path} is from an early run")
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if name not in figures:
            raise Missing(f"{level} has no figure {name}")
    worst_pct = number(figures["ir_drop_pct"], f"{level} ir_drop_pct")
    worst_mv = number(figures["ir_drop_mv"], f"{level} ir_drop_mv")

    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{level} has no ir check")
    nets = {}
    for item in check.get("items", []):
        name = ITEM.match(item.get("name", ""))
        if not name:
            continue
        text = TEXT.match(item.get("text", ""))
        if not text:
            raise Missing(f"{level} {item['name']} cannot be read: {item.get('text', '')[:80]!r}")
        nets[name[1]] = (float(text[1]), float(text[2]))
    if not nets:
        raise Missing(f"{level} has no drop per net")

    # the nets' own drops must give the level's figures
    if not math.isclose(max(pct for pct, _ in nets.values()), worst_pct, rel_tol=1e-3, abs_tol=1e-4):
        raise Missing(f"{level} ir_drop_pct {worst_pct:g} is not the worst of its nets")
    if not math.isclose(max(mv for _, mv in nets.values()), worst_mv, rel_tol=5e-3, abs_tol=0.01):
        raise Missing(f"{level} ir_drop_mv {worst_mv:g} is not the worst of its nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff)

    try:
        found = {level: drops(folder, level) for level in [*PARTITIONS, TOP]}
    except Missing as error:
        print(f"ir_share: FAIL ({error})")
        return 1

    faults = []
    rows = []
    limits = PARTITIONS | {TOP: TOP_LIMIT}
    for level, nets in found.items():
        for net, (pct, mv) in sorted(nets.items()):
            rows.append((level, net, pct, mv, limits[level]))
            if pct > limits[level]:
                faults.append(f"{level} {net} {pct:.3f}% over {limits[level]:g}%")

    # partition and top on each net
    for level in PARTITIONS:
        for net, (pct, mv) in sorted(found[level].items()):
            if net not in found[TOP]:
                faults.append(f"{TOP} has no drop on {net}")
                continue
            top_pct, top_mv = found[TOP][net]
            rows.append((f"{level}+{TOP}", net, pct + top_pct, mv + top_mv, TOTAL_LIMIT))
            if pct + top_pct > TOTAL_LIMIT:
                faults.append(f"{level} and {TOP} {net} {pct + top_pct:.3f}% over {TOTAL_LIMIT:g}%")

    print(f"{'level':<22} {'net':<6} {'drop %':>8} {'drop mV':>8} {'limit %':>8}")
    for level, net, pct, mv, limit in rows:
        print(f"{level:<22} {net:<6} {pct:8.3f} {mv:8.2f} {limit:8.1f}")
    if faults:
        print(f"ir_share: FAIL ({'; '.join(faults)})")
        return 1
    print("ir_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
