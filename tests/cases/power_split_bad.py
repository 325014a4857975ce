#!/usr/bin/env python3
# ======================================================================
# power_split_bad.py  Damaged copies of the power check's files
# ======================================================================

import json
import re
import shutil
import sys
from pathlib import Path

FILES = ["report.json", "power/instances.tsv", "power/clocks.log", "activity/activity.tcl"]


def copy(source, target):
    """Links to the source's files, so that only the damaged one is written."""
    if target.exists():
        shutil.rmtree(target)
    for name in FILES + [path.relative_to(source).as_posix() for path in source.glob("power/macro*.lib")]:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        (target / name).symlink_to((source / name).resolve())


def rewrite(target, name, change):
    path = target / name
    text = path.read_text()
    path.unlink()
    changed = change(text)
    assert changed != text
    path.write_text(changed)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: power_split_bad.py WORKLOAD_FOLDER IDLE_FOLDER OUT")
    workload, idle, out = (Path(argument) for argument in sys.argv[1:])

    # Missing table
    copy(workload, out / "missing")
    (out / "missing" / "power/instances.tsv").unlink()

    # Unparsed power of one cell
    copy(workload, out / "unparsed")
    rewrite(out / "unparsed", "power/instances.tsv",
            lambda text: re.sub(r"\n([^\t\n]+\t[^\t\n]+\t)[^\t\n]+", r"\n\1n/a", text, count=1))

    # Half the internal power of one macro, its total kept in step
    def halve(text):
        row = re.search(r"^(\S+)\t(fakeregfile_\w+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)$", text, re.M)
        internal = float(row[3]) / 2
        total = internal + float(row[4]) + float(row[5])
        return text.replace(row[0], "\t".join([row[1], row[2], repr(internal), row[4], row[5], repr(total)]))

    copy(workload, out / "total")
    rewrite(out / "total", "power/instances.tsv", halve)

    # Idle window with a burst in it
    copy(idle, out / "busy")
    rewrite(out / "busy", "activity/activity.tcl",
            lambda text: text.replace('set "::so::activity(rx_burst)" {0 0}', 'set "::so::activity(rx_burst)" {1.46347e+06 0.000960217}'))

    # Idle run that counted the whole workload
    copy(idle, out / "whole")
    report = json.loads((out / "whole" / "report.json").read_text())
    report["checks"]["power"]["notes"] = [note for note in report["checks"]["power"]["notes"]
                                          if not note.startswith("activity is counted from")]
    (out / "whole" / "report.json").unlink()
    (out / "whole" / "report.json").write_text(json.dumps(report))

    print(f"damaged copies written to {out}")


if __name__ == "__main__":
    main()
