#!/usr/bin/env python3
# ======================================================================
# signoff_slack.py  Sign-off slack of the final database for read-back
# ======================================================================

import hashlib
import json
import os
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL signoff_slack: {message}")
    sys.exit(1)


# Worst slack of each path group in a sign-off path report, which lists
# the worst paths of every group in ns
def group_slacks(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        text = stream.read()
    worst = {}
    for block in text.split("Startpoint: ")[1:]:
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (group and endpoint and slack):
            fail(f"a path in {path} without group, endpoint or slack")
        value = float(slack.group(1)) * 1000.0
        name = group.group(1).strip()
        if name not in worst or value < worst[name][0]:
            worst[name] = (value, endpoint.group(1))
    if not worst:
        fail(f"no paths in {path}")
    return worst


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: signoff_slack.py REPORT CONFIG DATABASE MODE OUT")
    report_path, config_path, database, mode, out = sys.argv[1:]
    with open(report_path) as stream:
        report = json.load(stream)
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    name = config.get("name", os.path.splitext(os.path.basename(config_path))[0])
    if report.get("name") != name:
        fail(f"{report_path} is a run of {report.get('name')}, not of {name}")
    layout = config.get("files", {}).get("odb")
    if layout is None:
        fail(f"{config_path} names no final database")

    # The figures count only for the database that the sign-off run read
    # as its layout, named from the project's root. A frozen configuration
    # also lists its start database.
    if os.path.realpath(database) != os.path.realpath(layout):
        fail(f"{database} is not the layout {layout} of {config_path}")
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if report.get("inputs", {}).get(layout) != digest.hexdigest():
        fail(f"{report_path} was not made on {database}")

    # The report gives the worst slack of each corner, the path reports of
    # the same run that of each group. Rounded to 0.1 ps in the path
    # reports, the two must agree.
    rows = []
    timing = os.path.join(os.path.dirname(report_path), "timing", mode)
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in report["figures"]:
                fail(f"no figure {name} in {report_path}")
            worst = report["figures"][name] * 1000.0
            groups = group_slacks(os.path.join(timing, corner, f"{check}.rpt"))
            least = min(slack for slack, _ in groups.values())
            if abs(least - worst) > 0.06:
                fail(f"{check} at {corner}: {least:.1f} ps in the path report, {worst:.3f} ps in {report_path}")
            rows.append(f"{corner},{check},all,{worst:.3f},")
            for group, (slack, endpoint) in sorted(groups.items()):
                rows.append(f"{corner},{check},{group},{slack:.1f},{endpoint}")
    with open(out, "w") as stream:
        stream.write("corner,check,group,slack_ps,endpoint\n" + "\n".join(rows) + "\n")
    print(f"Sign-off slack of mode {mode}, {len(rows)} rows with the path groups, written to {out}")
    print("PASS signoff_slack")


if __name__ == "__main__":
    main()
