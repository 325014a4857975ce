#!/usr/bin/env python3
# ======================================================================
# offset_table.py  Scheduled offset table from make measure
# ======================================================================

import argparse
import csv
import os
import sys

TOLERANCE_PS = 15.0
CORNERS = (("slow", "SS"), ("fast", "FF"))
MACRO_PINS = {"K1": 2, "K2": 2, "K3": 8, "K4": 8}

# clock_report.tcl has written both spellings of these columns.
COLUMNS = {
    "id": ("id",),
    "name": ("name", "sinks"),
    "clock": ("clock",),
    "reason": ("reason",),
    "plan": ("plan", "plan_ps"),
    "offset": ("offset", "measured_ps"),
    "corner": ("corner",),
    "mode": ("mode",),
}


def read_offsets(path, corner, mode, faults):
    if not os.path.isfile(path):
        faults.append(f"missing {path}")
        return {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(line for line in stream if not line.startswith("#"))
        header = reader.fieldnames or []
        where = {}
        for key, names in COLUMNS.items():
            found = [name for name in names if name in header]
            if not found:
                faults.append(f"{path} has no column {' or '.join(names)}")
                return {}
            where[key] = found[0]
        rows = {}
        for row in reader:
            entry = {key: (row[column] or "").strip() for key, column in where.items()}
            # Insertion rows of each domain, not offsets
            if entry["id"] == "insertion":
                continue
            place = path
            if entry["corner"] != corner or entry["mode"] != mode:
                faults.append(f"{place} is for {entry['corner']} {entry['mode']}, want {corner} {mode}")
                continue
            try:
                entry["plan"] = float(entry["plan"])
            except ValueError:
                faults.append(f"{place} has no plan for {entry['name']}")
                continue
            try:
                entry["offset"] = float(entry["offset"])
            except ValueError:
                faults.append(f"{place} has no measured offset for {entry['name']}")
                entry["offset"] = None
            key = (entry["id"], entry["name"])
            if key in rows:
                faults.append(f"{place} repeats {entry['name']}")
            rows[key] = entry
    return rows


def check_groups(rows, label, faults):
    for group, count in MACRO_PINS.items():
        found = sum(1 for key in rows if key[0] == group)
        if found != count:
            faults.append(f"{label} has {found} {group} macro pins, want {count}")
    found = sum(1 for key in rows if key[0] == "K5")
    if found != 1:
        faults.append(f"{label} has {found} K5 rows, want 1")
    unknown = sorted({key[0] for key in rows} - set(MACRO_PINS) - {"K5"})
    if unknown:
        faults.append(f"{label} has unknown offsets {', '.join(unknown)}")


def cell(value):
    return "." if value is None else f"{value:+.1f}"


def inside(entry):
    return entry["offset"] is not None and abs(entry["offset"] - entry["plan"]) <= TOLERANCE_PS


def table(columns, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{item:<{width}}" for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Scheduled offset table in reStructuredText")
    parser.add_argument("--measure", required=True, help="folder of make measure's offset CSVs")
    parser.add_argument("--run", required=True, help="run that built the database, such as 'run 05'")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", help="file to write; standard output if left out")
    args = parser.parse_args()

    if not args.run.strip():
        print("FAIL offset_table: the run that built the database is not named")
        sys.exit(1)

    faults = []
    corners = {}
    for corner, label in CORNERS:
        path = os.path.join(args.measure, f"offsets_{corner}_{args.mode}.csv")
        corners[label] = read_offsets(path, corner, args.mode, faults)
        check_groups(corners[label], label, faults)

    slow, fast = corners["SS"], corners["FF"]
    for key in sorted(set(slow) ^ set(fast)):
        faults.append(f"{key[1]} is measured at {'SS' if key in slow else 'FF'} only")
    for key in sorted(set(slow) & set(fast)):
        if slow[key]["plan"] != fast[key]["plan"]:
            faults.append(f"{key[1]} has plan {slow[key]['plan']:g} at SS and {fast[key]['plan']:g} at FF")
        if slow[key]["clock"] != fast[key]["clock"]:
            faults.append(f"{key[1]} is on {slow[key]['clock']} at SS and {fast[key]['clock']} at FF")

    if faults:
        for fault in faults:
            print(f"FAIL offset_table: {fault}")
        sys.exit(1)

    rows = []
    previous = None
    for key in sorted(slow, key=lambda key: (key[0], key[1])):
        entry, other = slow[key], fast[key]
        passed = [label for label, item in (("SS", entry), ("FF", other)) if inside(item)]
        within = "both" if len(passed) == 2 else (passed[0] if passed else "neither")
        reason = entry["reason"] if key[0] != previous else ""
        previous = key[0]
        name, _, count = key[1].partition(" (")
        sink = f"``{name}``" + (f" ({count.rstrip(')')} registers)" if count else "")
        rows.append([key[0], sink, entry["clock"], reason, f"{entry['plan']:+.0f}",
                     cell(entry["offset"]), cell(other["offset"]), within])

    macro_count = sum(MACRO_PINS.values())
    lines = [
        "The table below is generated by ``scripts/offset_table.py`` from the offset tables that",
        f"``make measure`` wrote for the final database of {args.run}, mode {args.mode}, with the sign-off",
        f"parasitics at SS and FF. It lists the {macro_count} macro clock pins one by one and the K5 group",
        "by its mean. Offsets are in ps against the mean clock arrival at the domain's flip-flops",
        "outside K5, and the last column names the corners at which the offset lies within",
        f"{TOLERANCE_PS:.0f} ps of its plan.",
        "",
    ]
    lines += table(["Id", "Clock pin or group", "Clock", "Reason", "Plan", "SS", "FF", "Within"], rows)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
