#!/usr/bin/env python3
"""Copies the levels' sign-off reports with one level's drop raised, or one of its figures removed."""

import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--out", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--net", default="VDD")
parser.add_argument("--pct", type=float, help="the net's new drop, in percent of the supply")
parser.add_argument("--remove", help="a figure to leave out")
arguments = parser.parse_args()

for level in ("svx_bank", "svx_walker", "svx_slice"):
    report = json.loads((Path(arguments.signoff) / level / "report.json").read_text())
    if level == arguments.level:
        if arguments.pct is not None:
            items = [item for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{arguments.net}"]
            if not items:
                raise SystemExit(f"{level} has no drop on {arguments.net}")
            old = float(items[0]["text"].split()[0])
            scale = arguments.pct / old
            items[0]["text"] = re.sub(r"^\S+ %(.*?), (\S+) mV",
                                      lambda match: f"{arguments.pct:.5g} %{match[1]}, {float(match[2]) * scale:.3g} mV",
                                      items[0]["text"])
            shares = [float(item["text"].split()[0]) for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
            volts = [float(re.search(r", (\S+) mV", item["text"])[1]) for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
            report["figures"]["ir_drop_pct"] = max(shares)
            report["figures"]["ir_drop_mv"] = max(volts)
        if arguments.remove:
            report["figures"].pop(arguments.remove)
    folder = Path(arguments.out) / level
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
