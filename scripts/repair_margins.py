#!/usr/bin/env python3
# ======================================================================
# repair_margins.py  Predicted sign-off slack for each repair margin
# ======================================================================
import csv
import sys
from pathlib import Path

MARGINS = (0, 8, 10, 12, 15, 20)
STAGES = (("tree", "4_cts_placement"), ("global", "5_1_grt_global"))
CHECKS = (("setup", "slow", "SS", ("func",)), ("hold", "fast", "FF", ("func", "shift")))


# Tables of stage_slack.tcl, named STAGE_PARASITICS_CORNER_MODE.tsv; the
# extracted ones are 5_route_SS_slow_MODE.tsv and 5_route_FF_fast_MODE.tsv.
def load(path, check):
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        next(rows)
        return {row[1]: float(row[2]) for row in rows if len(row) == 3 and row[0] == check}


# An endpoint repaired to the margin ends at the margin less its loss,
# the estimated slack less the extracted one.
def predict(folder, stage, check, corner, spef, modes, margin):
    worst = None
    under = set()
    for mode in modes:
        estimated = load(folder / f"{stage}_{corner}_{mode}.tsv", check)
        extracted = load(folder / f"5_route_{spef}_{corner}_{mode}.tsv", check)
        for endpoint, slack in estimated.items():
            if endpoint not in extracted:
                continue
            ending = max(slack, margin) - (slack - extracted[endpoint])
            worst = ending if worst is None else min(worst, ending)
            if slack < margin:
                under.add(endpoint)
    return worst, len(under)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: repair_margins.py FOLDER")
    folder = Path(sys.argv[1])
    header = ["margin"] + [f"{check} {name}" for check, *_ in CHECKS for name, _ in STAGES]
    print("  ".join(f"{word:>18}" for word in header))
    for margin in MARGINS:
        cells = [str(margin)]
        for check, corner, spef, modes in CHECKS:
            for _, stage in STAGES:
                worst, under = predict(folder, stage, check, corner, spef, modes, margin)
                cells.append(f"{worst:.1f} ({under})")
        print("  ".join(f"{cell:>18}" for cell in cells))


if __name__ == "__main__":
    main()
