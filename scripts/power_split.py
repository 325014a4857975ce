#!/usr/bin/env python3
# ======================================================================
# power_split.py  Sign-off power by group, workload and idle
# ======================================================================
"""Splits the power of sign-off's power check into macros, clock tree,
registers and logic, from the files that the check leaves in its output
folder, and writes the configuration of the idle run."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUPS = [("macro", "macros"), ("clock", "clock tree"), ("sequential", "registers"), ("combinational", "logic")]
PARTS = ["internal", "switching", "leakage"]
QUIET_PORTS = ["rx_burst", "tap_strobe"]
TOLERANCE_MW = 1e-6


class Failure(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: unparsed number '{text}'") from None
    # Liberty tables can give a cell a slightly negative internal power.
    if not math.isfinite(value):
        raise Failure(f"{where}: unparsed number '{text}'")
    return value


# ----------------------------------------------------------------------
# Sign-off report and configuration
# ----------------------------------------------------------------------
def power_check(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
        check = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power check with figures ({error})") from None
    if check.get("status") != "pass":
        raise Failure(f"{path}: the power check did not pass ({check.get('status')})")
    for name in ["power_mw", "workload_ns", *(f"{part}_power_mw" for part in PARTS),
                 *(f"{group}_power_mw" for group, _ in GROUPS), "pad_power_mw"]:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: no figure {name}")
    return report, check, figures


def window_of(check, path):
    """(from, to, run length) in ns when sign-off counted a window, else None."""
    for note in check.get("notes", []):
        if note.startswith("activity is counted from"):
            found = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
            if not found:
                raise Failure(f"{path}: unparsed note '{note}'")
            return tuple(number(value, f"{path} note") for value in found.groups())
    return None


def macro_adders(config):
    """power.macro_mw of the configuration and every file it includes."""
    adders, pending = {}, [Path(config)]
    while pending:
        path = pending.pop()
        try:
            settings = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: {error}") from None
        include = settings.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        for cell, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
            adders[cell] = number(str(milliwatts), f"{path} power.macro_mw.{cell}")
    return adders


def check_database(report, database, path):
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    recorded = [value for name, value in report.get("inputs", {}).items() if name.endswith("6_final.odb")]
    if recorded != [digest.hexdigest()]:
        raise Failure(f"{path} was not made on {database}")


# ----------------------------------------------------------------------
# Power check files
# ----------------------------------------------------------------------
def instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: unparsed header")
    rows = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number_of_line}: unparsed line '{line[:80]}'")
        where = f"{path}:{number_of_line}"
        watts = [number(value, where) for value in fields[2:]]
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * watts[3] + 1e-15:
            raise Failure(f"{where}: the parts of {fields[0]} do not add up to its total")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def groups(folder, names):
    """Sign-off's own groups: its timer's registers, then cells that drive a clock, a later line winning."""
    path = folder / "power" / "clocks.log"
    text = read_text(path)
    if "\nSCRIPT FINISHED" not in text:
        raise Failure(f"{path}: the script did not finish")
    found = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        if group not in ("sequential", "clock"):
            raise Failure(f"{path}: unknown group {group}")
        if name not in names:
            raise Failure(f"{path}: {name} is not in instances.tsv")
        found[name] = group
    for group in ("sequential", "clock"):
        if group not in found.values():
            raise Failure(f"{path}: no {group} group")
    return found


def macro_cells(folder):
    """{macro cell: {clock pin: energy in pJ an edge}} from the copies of macro Liberty that the check reads."""
    cells = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = read_text(path)
        if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
            raise Failure(f"{path}: energy is not in pF and V")
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            pins = {}
            for pin, block in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                if not re.search(r"\bclock\s*:\s*true", block):
                    continue
                values = re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", block)
                energies = {number(value, f"{path} {cell}/{pin}") for entry in values for value in entry.split(",")}
                if len(values) != 2 or len(energies) != 1:
                    raise Failure(f"{path}: unparsed internal power of {cell}/{pin}")
                pins[pin] = energies.pop()
            if not pins:
                raise Failure(f"{path}: no clock pin with internal power in {cell}")
            cells[cell] = pins
    if not cells:
        raise Failure(f"{folder / 'power'}: no macro Liberty")
    return cells


def activity(folder, wanted):
    """{pin or port: toggles a second} for the wanted names, from the annotation that the check sourced."""
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rates = {}
    with open(path) as stream:
        for number_of_line, line in enumerate(stream, 1):
            if not line.startswith("set "):
                continue
            found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\n?', line)
            if not found:
                raise Failure(f"{path}:{number_of_line}: unparsed line '{line.strip()[:80]}'")
            name = re.sub(r"\\(.)", r"\1", found[1])
            if name in wanted:
                rates[name] = number(found[2], f"{path}:{number_of_line}")
    if missing := sorted(wanted - rates.keys()):
        raise Failure(f"{path}: no activity for {', '.join(missing[:3])}")
    return rates


# ----------------------------------------------------------------------
# Split of one run
# ----------------------------------------------------------------------
def split(folder, adders, database):
    report, check, figures = power_check(folder)
    if database:
        check_database(report, database, folder / "report.json")
    rows = instances(folder)
    group_of = groups(folder, rows.keys())
    macros = macro_cells(folder)
    if figures["pad_power_mw"] != 0:
        raise Failure(f"{folder / 'report.json'}: pad power is not split here")

    table = {group: [0.0] * 5 for group, _ in GROUPS}
    count = dict.fromkeys(table, 0)
    copies = {}
    for name, (cell, watts) in rows.items():
        group = "macro" if cell in macros else group_of.get(name, "combinational")
        count[group] += 1
        for index in range(4):
            table[group][index if index < 3 else 4] += watts[index] * 1e3
        if cell in macros:
            copies.setdefault(cell, []).append(name)
    for cell, milliwatts in adders.items():
        if cell not in copies:
            raise Failure(f"power.macro_mw: {cell} has no instance in {folder / 'power' / 'instances.tsv'}")
        table["macro"][3] += milliwatts * len(copies[cell])
        table["macro"][4] += milliwatts * len(copies[cell])
    total = [sum(table[group][index] for group, _ in GROUPS) for index in range(5)]

    # Must repeat sign-off's figures
    compared = [("power_mw", total[4])] + [(f"{part}_power_mw", total[index]) for index, part in enumerate(PARTS)]
    compared += [(f"{group}_power_mw", table[group][4]) for group, _ in GROUPS]
    for name, value in compared:
        if abs(value - figures[name]) > TOLERANCE_MW:
            raise Failure(f"{folder}: {name} adds up to {value:.6f} mW, sign-off states {figures[name]:.6f} mW")

    pins = {f"{name}.{pin}": (cell, energy) for cell, names in copies.items()
            for name in names for pin, energy in macros[cell].items()}
    rates = activity(folder, set(pins) | set(QUIET_PORTS))
    clock_pins = sum(rates[pin] * energy * 1e-12 for pin, (cell, energy) in pins.items()) * 1e3
    return {"folder": folder, "figures": figures, "window": window_of(check, folder / "report.json"), "table": table,
            "total": total, "clock_pins_mw": clock_pins, "clock_pins": len(pins), "macros": sum(map(len, copies.values())),
            "rates": rates, "count": count}


def check_idle(idle, full):
    folder = idle["folder"] / "report.json"
    if idle["window"] is None:
        raise Failure(f"{folder}: the idle run counted the whole workload, not a window")
    start, end, length = idle["window"]
    # The note gives six digits.
    if end != length:
        raise Failure(f"{folder}: the window ends at {end:g} ns, before the run's end at {length:g} ns")
    if full["window"] is not None:
        raise Failure(f"{full['folder'] / 'report.json'}: the workload run counted only a window")
    if length != float(f"{full['figures']['workload_ns']:g}"):
        raise Failure(f"{folder}: the idle run lasted {length:g} ns, the workload {full['figures']['workload_ns']:g} ns")
    for port in QUIET_PORTS:
        if idle["rates"][port] != 0:
            raise Failure(f"{folder}: {port} toggles in the idle window ({idle['rates'][port]:.4g} a second)")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def show(title, result):
    figures = result["figures"]
    if result["window"]:
        span = f"last {figures['workload_ns']:.1f} ns of the {result['window'][2]:g} ns workload"
    else:
        span = f"whole workload, {figures['workload_ns']:.2f} ns"
    lines = [f"{title} ({span}), mW, from {result['folder']}",
             f"  {'group':<12}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'macro_mw':>11}{'total':>11}"]
    for group, label in GROUPS:
        row = result["table"][group]
        lines.append(f"  {label:<12}{result['count'][group]:>8}" + "".join(f"{value:>11.3f}" for value in row))
    lines.append(f"  {'total':<12}{sum(result['count'].values()):>8}" + "".join(f"{value:>11.3f}" for value in result["total"]))
    lines.append(f"  clock pins of the {result['macros']} macros ({result['clock_pins']} pins): {result['clock_pins_mw']:.3f} mW of the macros' internal power")
    lines.append(f"  sign-off power_mw {figures['power_mw']:.3f}, difference {result['total'][4] - figures['power_mw']:+.2e} mW")
    return lines


def write_csv(path, results):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["run", "group", "cells", "internal_mw", "switching_mw", "leakage_mw", "macro_mw", "total_mw"])
        for run, result in results:
            for group, label in GROUPS:
                writer.writerow([run, label, result["count"][group], *(f"{value:.6f}" for value in result["table"][group])])
            writer.writerow([run, "total", sum(result["count"].values()), *(f"{value:.6f}" for value in result["total"])])
            writer.writerow([run, "macro clock pins", result["clock_pins"], f"{result['clock_pins_mw']:.6f}", "", "", "", ""])


def main_split(args):
    adders = macro_adders(args.config)
    full = split(Path(args.signoff), adders, args.odb)
    results = [("workload", full)]
    if args.idle:
        idle = split(Path(args.idle), adders, args.odb)
        check_idle(idle, full)
        results.append(("idle", idle))
    lines = []
    for run, result in results:
        lines += show("Workload" if run == "workload" else "Idle, no burst", result) + [""]
    print("\n".join(lines).rstrip())
    if args.csv:
        write_csv(args.csv, results)
    summary = ", ".join(f"{run} {result['total'][4]:.2f} mW" for run, result in results)
    print(f"PASS power_split: {summary}, each equal to sign-off's figure")


def main_window(args):
    folder = Path(args.signoff)
    _, check, figures = power_check(folder)
    if window_of(check, folder / "report.json") is not None:
        raise Failure(f"{folder / 'report.json'}: the workload run counted only a window")
    start = figures["workload_ns"] - args.idle_ns
    if start <= 0:
        raise Failure(f"the workload lasts {figures['workload_ns']:g} ns, not more than {args.idle_ns:g} ns")
    text = (f'# Generated by scripts/power_split.py from {folder / "report.json"}\n'
            f'include = "{args.config}"\n'
            f'name    = "{Path(args.config).stem}"\n\n'
            f"# Last {args.idle_ns:g} ns of the {figures['workload_ns']:.2f} ns workload\n"
            f"[power]\nfrom_ns = {start:.3f}\n")
    Path(args.out).write_text(text)
    print(f"PASS power_split: idle window {start:.3f} ns to the end, written to {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("split")
    command.add_argument("--config", required=True)
    command.add_argument("--signoff", required=True, help="output folder of a sign-off run with the power check")
    command.add_argument("--idle", help="output folder of the power check on the idle window")
    command.add_argument("--odb", help="final database that both runs must have read")
    command.add_argument("--csv")
    command = commands.add_parser("window")
    command.add_argument("--config", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--idle-ns", type=float, default=1000.0)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        (main_split if args.command == "split" else main_window)(args)
    except (Failure, OSError) as error:
        print(f"FAIL power_split: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
