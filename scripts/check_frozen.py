#!/usr/bin/env python3
"""Holds a revision's frozen figures to 1% of the walker's cells added or moved."""

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 1.0
FIGURES = ("placed_cells", "cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the revision's sign-off run")
    args = parser.parse_args()

    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  report: {args.report} cannot be read ({error})")
        return 1
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        print(f"FAIL  figures: {', '.join(missing)} missing, so the frozen check did not run")
        return 1

    # The share is taken of the cells of the start, which the final count
    # gives less the cells added and with those removed.
    start = figures["placed_cells"] - figures["cells_added"] + figures["cells_removed"]
    if start <= 0:
        print(f"FAIL  figures: {start} cells in the start")
        return 1
    changed = figures["cells_added"] + figures["cells_moved"]
    share = 100.0 * changed / start
    for name in FIGURES:
        print(f"{name:<15} {figures[name]:>8g}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  added or moved: {changed:g} of {start:g} cells, {share:.2f}% against {LIMIT_PCT:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
