#!/usr/bin/env python3
"""Wall time and peak memory of every stage of every level, as an rst table.

Reads the lines that /usr/bin/time appends to BUILD/LEVEL/reports/STAGE.time
('SECONDS s KB KB'); a stage run more than once (the routed repair's two
passes, the views' three corners) is summed for time and maximized for
memory.
"""
import argparse
import pathlib
import re
import sys

STAGES = ["synth", "2_floorplan", "3_1_global", "3_place", "4_cts", "5_1_grt", "5_route", "5_eco",
          "6_final", "abstract"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", default=["svx_bank", "svx_walker", "svx_slice"])
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = []
    for level in args.levels:
        folder = pathlib.Path(args.build) / level / "reports"
        if not folder.is_dir():
            print(f"FAIL  no reports folder {folder}")
            sys.exit(1)
        for stage in STAGES:
            path = folder / f"{stage}.time"
            if not path.exists():
                continue
            seconds = 0.0
            peak = 0
            failed = False
            for line in path.read_text().splitlines():
                match = re.match(r"^([\d.]+) s (\d+) KB$", line.strip())
                if match:
                    seconds += float(match.group(1))
                    peak = max(peak, int(match.group(2)))
                elif line.startswith("Command exited with non-zero status"):
                    failed = True
                elif line.strip():
                    print(f"FAIL  unparsed line in {path}: {line.strip()}")
                    sys.exit(1)
            rows.append((level, stage, seconds, peak, failed))
    if not rows:
        print("FAIL  no stage times found")
        sys.exit(1)

    header = ("Level", "Stage", "Wall time", "Peak memory", "Exit")
    body = [(level, stage, f"{seconds / 60:.1f} min", f"{peak / 1048576:.1f} GB", "failed" if failed else "0")
            for level, stage, seconds, peak, failed in rows]
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    if args.title:
        print(args.title)
        print()
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
