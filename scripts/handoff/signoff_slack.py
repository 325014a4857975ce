#!/usr/bin/env python3
# ======================================================================
# signoff_slack.py  Sign-off slack of the final database for read-back
# ======================================================================

import hashlib
import json
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: signoff_slack.py REPORT DATABASE MODE OUT")
    report_path, database, mode, out = sys.argv[1:]
    with open(report_path) as stream:
        report = json.load(stream)

    # The figures count only for the database that the sign-off run read.
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    recorded = [value for name, value in report.get("inputs", {}).items() if name.endswith("6_final.odb")]
    if recorded != [digest.hexdigest()]:
        print(f"FAIL signoff_slack: {report_path} was not made on {database}")
        sys.exit(1)

    rows = []
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in report["figures"]:
                print(f"FAIL signoff_slack: no figure {name} in {report_path}")
                sys.exit(1)
            rows.append(f"{corner},{check},{report['figures'][name] * 1000.0:.3f},")
    with open(out, "w") as stream:
        stream.write("corner,check,slack_ps,endpoint\n" + "\n".join(rows) + "\n")
    print(f"Sign-off slack of mode {mode} written to {out}")
    print("PASS signoff_slack")


if __name__ == "__main__":
    main()
