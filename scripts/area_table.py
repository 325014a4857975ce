#!/usr/bin/env python3
# ======================================================================
# area_table.py  Cell area by unit, mapping and cell family
# ======================================================================

import argparse
import glob
import gzip
import os
import re
import sys


def fail(message):
    print(f"FAIL area_table: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Cell areas and families
# ----------------------------------------------------------------------
def liberty_areas(flow_home):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for tag in ("L", "R", "SL"):
        for kind in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            files += glob.glob(os.path.join(folder, f"asap7sc7p5t_{kind}_{tag}VT_SS_nldm_*.lib*"))
    files += [os.path.join(folder, f"{name}.lib") for name in ("fakeregfile_128x64", "fakeregfile_32x46")]
    areas = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                cell = None
                for line in stream:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                    if found and cell and cell not in areas:
                        areas[cell] = float(found.group(1))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    if len(areas) < 200:
        fail(f"only {len(areas)} cell areas read from {folder}")
    return areas


# The kit has no multiplexer cell, so ABC builds selects from AND-OR
# gates. The two- and three-term AND-OR and OR-AND gates are counted as
# multiplexers, and XOR, XNOR, majority, full and half adders as
# arithmetic. Every other gate is other logic.
FAMILIES = (
    ("flop", r"^(DFF|SDF|DHL|DLL)"),
    ("arith", r"^(XOR|XNOR|MAJ|FA|HA)"),
    ("mux", r"^(AO|AOI|OA|OAI)(22|222)x"),
    ("buffer", r"^(BUF|HB)"),
    ("inverter", r"^(INV|CKINV)"),
    ("macro", r"^fakeregfile"),
    ("logic", r""),
)
FAMILY_NAMES = [name for name, _ in FAMILIES]


def family(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    for name, pattern in FAMILIES:
        if re.match(pattern, base):
            return name
    return "logic"


# ----------------------------------------------------------------------
# Mapped netlists
# ----------------------------------------------------------------------
def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Modules of a Yosys netlist, each with ports, instances and aliases."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    modules = {}
    module = None
    instance = None
    header = False
    statement = ""
    with open(path) as stream:
        for raw in stream:
            line = re.sub(r"\(\*.*?\*\)", "", raw).strip()
            if not line or line.startswith("/*"):
                continue
            if line.startswith("module "):
                name = identifier(line[7:].split("(")[0])
                module = {"name": name, "inputs": {}, "outputs": {}, "buses": {}, "cells": [], "assigns": []}
                modules[name] = module
                header = not line.endswith(";")
                continue
            if header:
                header = not line.endswith(";")
                continue
            if line == "endmodule":
                module = None
                continue
            if module is None:
                continue
            if instance is not None:
                found = re.match(r"\.(\w+)\((.*)\),?$", line)
                if found:
                    instance["pins"][found.group(1)] = found.group(2).strip()
                elif line.startswith(");"):
                    module["cells"].append(instance)
                    instance = None
                else:
                    fail(f"unparsed pin line in {path}: {line}")
                continue
            if statement or line.startswith("assign "):
                statement += " " + line
                if statement.endswith(";"):
                    found = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$", statement)
                    if not found:
                        fail(f"unparsed assign in {path}: {statement}")
                    module["assigns"].append((found.group(1), found.group(2)))
                    statement = ""
                continue
            found = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+);$", line)
            if found:
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1
                side = "inputs" if found.group(1) == "input" else "outputs"
                module[side][identifier(found.group(5))] = width
                continue
            found = re.match(r"(wire|reg)\s+(\[(\d+):(\d+)\]\s+)?(.+);$", line)
            if found:
                if found.group(2):
                    module["buses"][identifier(found.group(5))] = (int(found.group(3)), int(found.group(4)))
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\($", line)
            if found:
                instance = {"type": identifier(found.group(1)), "name": identifier(found.group(2)), "pins": {}}
                continue
            fail(f"unparsed line in {path}: {line}")
    if not modules:
        fail(f"no module in {path}")
    return modules


def hierarchy_counts(modules, top):
    """Number of times each module is placed below and including top."""
    counts = {}

    def walk(name, times):
        counts[name] = counts.get(name, 0) + times
        for cell in modules[name]["cells"]:
            if cell["type"] in modules:
                walk(cell["type"], times)

    if top not in modules:
        fail(f"no module {top}")
    walk(top, 1)
    return counts


def local_mix(module, areas):
    mix = {name: [0, 0.0] for name in FAMILY_NAMES}
    for cell in module["cells"]:
        if cell["type"] not in areas:
            continue
        entry = mix[family(cell["type"])]
        entry[0] += 1
        entry[1] += areas[cell["type"]]
    return mix


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rdata_out"}


def bits(module, text):
    """Bit nets of a connection: a net, a bus, a bit or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        items = []
        for part in re.findall(r"\\\S+|[^\s,{}]+", text):
            items += bits(module, part)
        return items
    if re.match(r"^\d+'[hbd]", text):
        return []
    name = identifier(text)
    found = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if found and not text.startswith("\\"):
        high, low = int(found.group(2)), int(found.group(3))
        step = -1 if high >= low else 1
        return [f"{found.group(1)}[{n}]" for n in range(high, low + step, step)]
    if name in module["buses"] and not text.startswith("\\"):
        high, low = module["buses"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{n}]" for n in range(high, low + step, step)]
    return [name]


def is_register(master):
    """Flip-flops and clock gates, where a cone starts and ends."""
    return family(master) == "flop" or master.startswith("ICG")


def register_name(instance):
    return re.split(r"[\[$]", instance)[0]


def cone_split(modules, name, areas, group_of_flop, group_of_sink):
    """Area of one module's own cells by group, gates by their cones.

    Each flip-flop and clock gate belongs to the group that group_of_flop
    gives its instance name. A gate is charged to every group whose flip-flop
    inputs, child-module or macro inputs or module outputs it reaches
    without passing a flip-flop, in equal parts.
    """
    module = modules[name]
    driver = {}
    sinks = {}
    for index, cell in enumerate(module["cells"]):
        child = modules.get(cell["type"])
        is_flop = child is None and is_register(cell["type"])
        for pin, text in cell["pins"].items():
            is_output = pin in child["outputs"] if child is not None else pin in OUTPUT_PINS
            nets = bits(module, text)
            if is_output:
                for net in nets:
                    driver[net] = index
            elif is_flop:
                if pin != "CLK":
                    sinks.setdefault(group_of_flop(cell["name"]), []).extend(nets)
            elif child is not None or family(cell["type"]) == "macro":
                sinks.setdefault(group_of_sink(cell["name"], pin), []).extend(nets)
    for port in module["outputs"]:
        nets = bits(module, port) if port in module["buses"] else [port]
        sinks.setdefault(group_of_sink(None, port), []).extend(nets)
    for left, right in module["assigns"]:
        for target, source in zip(bits(module, left), bits(module, right)):
            driver.setdefault(target, ("alias", source))

    reached = {}
    for group, nets in sinks.items():
        seen = set()
        stack = list(nets)
        while stack:
            source = driver.get(stack.pop())
            hops = 0
            while isinstance(source, tuple) and hops < 100:
                source = driver.get(source[1])
                hops += 1
            if source is None or isinstance(source, tuple) or source in seen:
                continue
            cell = module["cells"][source]
            if cell["type"] in modules or is_register(cell["type"]) or family(cell["type"]) == "macro":
                continue
            seen.add(source)
            for pin, text in cell["pins"].items():
                if pin not in OUTPUT_PINS:
                    stack.extend(bits(module, text))
        for index in seen:
            reached.setdefault(index, set()).add(group)

    split = {}
    for index, cell in enumerate(module["cells"]):
        if cell["type"] in modules or cell["type"] not in areas:
            continue
        kind = family(cell["type"])
        if is_register(cell["type"]):
            groups = [group_of_flop(cell["name"])]
        elif kind == "macro":
            continue
        else:
            groups = sorted(reached.get(index, {"unreached"}))
        share = 1.0 / len(groups)
        for group in groups:
            entry = split.setdefault(group, {name: [0.0, 0.0] for name in FAMILY_NAMES})
            entry[kind][0] += share
            entry[kind][1] += share * areas[cell["type"]]
    return split


# ----------------------------------------------------------------------
# Solver parts
# ----------------------------------------------------------------------
SOLVER_REGISTERS = (
    ("tap registers", r"^(taps|w_value|tap_index|tap_write)$"),
    ("bank port", r"^(bank_ren|bank_wen|bank_raddr|bank_waddr|bank_wdata|read_addr|write_addr|write_word|pair_select|read_rotation|rotation)$"),
    ("operand files", r"^(pivot_row|r_file|c_file|w_hold|pivot_neighbour)$"),
    ("control", r""),
)
MAC_REGISTERS = (
    ("operands and Booth digits", r"^(a|digit_one|digit_two|digit_negative)$"),
    ("multiplier tree", r"^(sum_row|carry_row)$"),
    ("final add and shift", r"^product$"),
    ("accumulator", r"^(acc|write_data)$"),
    ("y registers", r"^(y|y_all)$"),
)


def solver_group(instance):
    register = register_name(instance)
    for group, pattern in SOLVER_REGISTERS:
        if re.match(pattern, register):
            return group
    return "control"


def mac_group(instance):
    register = register_name(instance)
    for group, pattern in MAC_REGISTERS:
        if re.match(pattern, register):
            return group
    fail(f"register {register} of the solver MAC has no group")


# ----------------------------------------------------------------------
# Units of the flat design
# ----------------------------------------------------------------------
UNIT_PREFIXES = (
    ("lane", r"^g_lane\[\d+\]\.u_lane\."),
    ("solver MAC", r"^u_solver\.g_lane\[\d+\]\.u_mac\."),
    ("reciprocal square root", r"^u_solver\.u_rsqrt\."),
    ("solver", r"^u_solver\."),
    ("capture", r"^u_capture\."),
    ("regressor", r"^u_regressor\."),
    ("pass control", r"^u_pass_ctrl\."),
    ("registers", r"^u_regs\."),
    ("tap port", r"^u_tap_port\."),
)
PORT_UNITS = (
    ("capture", r"^eq_data"),
    ("tap port", r"^tap_"),
    ("registers", r"^reg_"),
)


def unit_of(instance):
    for unit, pattern in UNIT_PREFIXES:
        if re.match(pattern, instance):
            return unit
    return "glue"


def unit_of_sink(instance, pin):
    if instance is None:
        for unit, pattern in PORT_UNITS:
            if re.match(pattern, pin):
                return unit
        return "glue"
    if "u_history_ram" in instance:
        return "regressor" if pin.startswith("r") else "capture"
    if "u_bank_ram" in instance:
        return "solver" if pin.startswith("r") else "pass control"
    return unit_of(instance)


def part_of(instance):
    unit = unit_of(instance)
    local = re.sub(r"^u_solver\.(g_lane\[\d+\]\.u_mac\.)?", "", instance)
    if unit == "solver":
        return f"solver, {solver_group(local)}"
    if unit == "solver MAC":
        return f"solver MAC, {mac_group(local)}"
    return unit


def part_of_sink(instance, pin):
    if instance is None or "u_history_ram" in instance or "u_bank_ram" in instance:
        unit = unit_of_sink(instance, pin)
        return "solver, bank port" if unit == "solver" else unit
    return part_of(instance)


# ----------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------
# The instance dump of scripts/area_dump.tcl holds one line per instance:
# name, master, LEF class, macro flag, area, output nets, input pins.
PLACED_FAMILIES = (
    "flip-flops", "clock tree", "hold buffers", "repair buffers", "port and scan buffers",
    "taps and ties", "logic",
)


def placed_split(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    instances = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, master, kind, block, area, outputs, inputs, _ = fields
            instances.append({"name": name, "master": master, "kind": kind, "block": block == "1",
                              "area": float(area), "outputs": outputs.split(), "inputs": inputs.split()})
    if not instances:
        fail(f"no instance in {path}")

    # Clock tree: every buffer, inverter and clock gate reached from a
    # clock port through buffers, inverters and gates only.
    readers = {}
    for index, inst in enumerate(instances):
        for pin in inst["inputs"]:
            terminal, _, net = pin.partition("=")
            readers.setdefault(net, []).append((index, terminal))
    clock_cells = set()
    stack = ["clk_sol", "clk_rx", "clk_reg"]
    while stack:
        for index, terminal in readers.get(stack.pop(), []):
            inst = instances[index]
            base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", inst["master"])
            if index in clock_cells or not re.match(r"^(BUF|INV|CKINV|HB|ICG)", base):
                continue
            if base.startswith("ICG") and terminal != "CLK":
                continue
            clock_cells.add(index)
            stack.extend(inst["outputs"])

    split = {name: [0, 0.0] for name in PLACED_FAMILIES}
    other = {"fill": [0, 0.0], "macros": [0, 0.0]}
    for index, inst in enumerate(instances):
        base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", inst["master"])
        if inst["block"]:
            group, table = "macros", other
        elif inst["kind"] == "CORE_SPACER":
            group, table = "fill", other
        elif inst["kind"] in ("CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW"):
            group, table = "taps and ties", split
        elif re.match(r"^(DFF|SDF|DHL|DLL)", base):
            group, table = "flip-flops", split
        elif index in clock_cells or re.match(r"^(clkbuf|clkload|clock_|delaybuf)", inst["name"]):
            group, table = "clock tree", split
        elif re.match(r"^hold\d+$", inst["name"]):
            group, table = "hold buffers", split
        elif re.match(r"^(input|output|scan_in_buffer|scan_out_buffer)\d+$", inst["name"]):
            group, table = "port and scan buffers", split
        elif re.match(r"^(BUF|HB)", base) and not re.match(r"^_\d+_$", inst["name"]):
            group, table = "repair buffers", split
        else:
            group, table = "logic", split
        table[group][0] += 1
        table[group][1] += inst["area"]
    for group in ("flip-flops", "clock tree", "logic"):
        if split[group][0] == 0:
            fail(f"no {group} in {path}")
    return split, other, len(clock_cells)


def unit_slack(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            pin, _, value = line.rstrip("\n").partition("\t")
            try:
                slack = float(value)
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
            # scan enable and scan input pins time the shift path only
            if pin.endswith(("/SE", "/SI")):
                continue
            slacks.setdefault(part_of(pin.rsplit("/", 1)[0]), []).append(slack)
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks


# ----------------------------------------------------------------------
# Synthesis runs
# ----------------------------------------------------------------------
# Runs of flow/unit.mk, named unit.mapping. The parts runs keep the
# listed modules as blocks, the others are flat.
ALONE = (
    ("Solver", "solver", None),
    ("Solver MAC (4)", "solver_parts", r"^vnle_solver_mac"),
    ("Reciprocal square root", "solver_parts", r"^vnle_rsqrt"),
    ("Solver, own logic", "solver_parts", r"^vnle_solver$"),
    ("Lane", "lane", None),
    ("Regressor", "regressor", None),
    ("Pass control", "pass_ctrl", None),
    ("Capture", "capture", None),
    ("Tap port", "tap_port", None),
    ("Registers", "regs", None),
    ("Top-level glue", "top_parts", r"^vnle_trainer$"),
)
ALONE_COUNT = {"Lane": 24}
SUMMED = ("Solver", "Lane", "Regressor", "Pass control", "Capture", "Tap port", "Registers", "Top-level glue")
MAPPINGS = ("speed", "area")


def empty_mix():
    return {name: [0.0, 0.0] for name in FAMILY_NAMES}


def add_mix(total, mix, times=1):
    for name, (count, area) in mix.items():
        total[name][0] += count * times
        total[name][1] += area * times


def netlist_of(folder, run):
    found = glob.glob(os.path.join(folder, run, "results", "asap7", "*", "base", "1_2_yosys.v"))
    if len(found) != 1:
        fail(f"{len(found)} netlists of run {run} in {folder}")
    return found[0]


def alone_rows(folder, areas):
    rows = {}
    cache = {}
    for label, unit, pattern in ALONE:
        for mapping in MAPPINGS:
            run = f"{unit}.{mapping}"
            if run not in cache:
                cache[run] = read_netlist(netlist_of(folder, run))
            modules = cache[run]
            tops = [name for name in modules if re.match(r"^vnle_\w+$", name)]
            if len(tops) != 1:
                fail(f"{run} has {len(tops)} top modules")
            mix = empty_mix()
            for name, times in hierarchy_counts(modules, tops[0]).items():
                if pattern is None or re.match(pattern, name):
                    add_mix(mix, local_mix(modules[name], areas), times)
            if sum(count for count, _ in mix.values()) == 0:
                fail(f"no cells for {label} in {run}")
            rows[label, mapping] = mix
    return rows


def context_rows(netlist, areas):
    modules = read_netlist(netlist)
    if "vnle_trainer" not in modules:
        fail(f"no module vnle_trainer in {netlist}")
    split = cone_split(modules, "vnle_trainer", areas, part_of, part_of_sink)
    total = local_mix(modules["vnle_trainer"], areas)
    shared = sum(area for mix in split.values() for _, area in mix.values())
    whole = sum(area for name, (_, area) in total.items() if name != "macro")
    if abs(shared - whole) > 0.01:
        fail(f"the parts of {netlist} hold {shared:.2f} um2, the netlist {whole:.2f} um2")
    return split, total


def stat_cells(path):
    """Cells of the flow's synth_stat.txt, less the macros."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    cells = None
    macros = 0
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
            if found:
                cells = int(found.group(1))
            found = re.match(r"^\s+(\d+)\s+\S+\s+fakeregfile_\w+$", line)
            if found:
                macros += int(found.group(1))
    if cells is None:
        fail(f"no cell count in {path}")
    return cells - macros


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff"))
from doc_tables import table  # noqa: E402

COLUMNS = ["Cells", "Area", "Flip-flops", "Flip-flop", "Arithmetic", "Multiplexer", "Buffer, inverter", "Other"]
PARTS = (
    "lane",
    "solver MAC, operands and Booth digits",
    "solver MAC, multiplier tree",
    "solver MAC, final add and shift",
    "solver MAC, accumulator",
    "solver MAC, y registers",
    "reciprocal square root",
    "solver, operand files",
    "solver, bank port",
    "solver, tap registers",
    "solver, control",
    "capture",
    "regressor",
    "pass control",
    "tap port",
    "registers",
    "glue",
    "unreached",
)


def area(value):
    return f"{value:,.1f}"


def figures(mix):
    cells = sum(count for name, (count, _) in mix.items() if name != "macro")
    total = sum(value for name, (_, value) in mix.items() if name != "macro")
    return [f"{cells:,.0f}", area(total), f"{mix['flop'][0]:,.0f}", area(mix["flop"][1]), area(mix["arith"][1]),
            area(mix["mux"][1]), area(mix["buffer"][1] + mix["inverter"][1]), area(mix["logic"][1])]


def total_area(mix):
    return sum(value for name, (_, value) in mix.items() if name != "macro")


def fragment(args):
    areas = liberty_areas(args.flow_home)

    # The flow's netlist must be the one its report counts.
    speed, speed_total = context_rows(args.netlist, areas)
    flow_cells = stat_cells(args.stat)
    netlist_cells = sum(count for name, (count, _) in speed_total.items() if name != "macro")
    if netlist_cells != flow_cells:
        fail(f"{args.netlist} holds {netlist_cells} cells, {args.stat} counts {flow_cells}")

    placed, other, _ = placed_split(args.dump + ".instances")
    slacks = unit_slack(args.dump + ".slack")
    placed_total = sum(value for _, value in placed.values())

    alone = alone_rows(args.units, areas)
    mapped, mapped_total = context_rows(netlist_of(args.units, "top.area"), areas)
    kept = read_netlist(netlist_of(args.units, "top_parts.speed"))
    kept_mix = empty_mix()
    for name, times in hierarchy_counts(kept, "vnle_trainer").items():
        add_mix(kept_mix, local_mix(kept[name], areas), times)

    lines = [
        f"The tables below are generated by ``scripts/area_table.py`` (``make area-table``) from the",
        f"synthesis and the final database of {args.run} and from unit synthesis runs of",
        f"``flow/unit.mk`` on {args.source}. That file takes every setting of ``flow/config.mk``",
        "and runs the flow's own synthesis scripts with another top module, once with the flow's",
        "speed script and once with ``ABC_AREA=1``. Areas are liberty areas in um2. Cells are",
        "grouped by master name: flip-flops (DFF, SDF), arithmetic (XOR, XNOR, MAJ, FA, HA),",
        "multiplexers (the AO, AOI, OA and OAI gates of types 22 and 222, because the kit has no",
        "multiplexer cell), buffers and inverters (BUF, HB, INV) and other logic.",
        "",
        "The units synthesised alone are listed in the first table. The solver's parts come from",
        "one run that keeps the MACs and the reciprocal square root as blocks, and the glue is the",
        "top level of a whole-design run that keeps every unit as a block. A lane is given once.",
        "",
    ]
    rows = []
    sums = {mapping: empty_mix() for mapping in MAPPINGS}
    for label, _, _ in ALONE:
        for mapping in MAPPINGS:
            mix = alone[label, mapping]
            rows.append([label if mapping == "speed" else "", mapping] + figures(mix))
            if label in SUMMED:
                add_mix(sums[mapping], mix, ALONE_COUNT.get(label, 1))
    for mapping in MAPPINGS:
        rows.append(["Sum, 24 lanes" if mapping == "speed" else "", mapping] + figures(sums[mapping]))
    lines += table(["Unit", "Mapping"] + COLUMNS, rows)

    lines += [
        "",
        "The flow's ABC scripts set no delay target, so ABC maps a netlist against its own longest",
        "path and recovers area on every shorter one. A unit therefore comes out smaller in the flat",
        "design than alone, and with the area script much smaller. The next table charges the cells",
        "of the flat netlists to the units and",
        "to the solver's parts: a flip-flop by its name, a gate to every part whose flip-flops,",
        "macro pins or outputs it feeds without passing a flip-flop, in equal shares. The speed",
        f"rows are the flow's synthesis of {args.run}, the area rows a flat synthesis with",
        "``ABC_AREA=1``. The slack is the worst setup slack at SS of the part's flip-flops in the",
        f"final database of {args.run} with the sign-off parasitics.",
        "",
    ]
    rows = []
    for part in PARTS:
        if part not in speed and part not in mapped:
            continue
        found = slacks.get(part)
        slack = f"{min(found):.1f}" if found else "-"
        for mapping, split in (("speed", speed), ("area", mapped)):
            mix = split.get(part, empty_mix())
            rows.append([part[0].upper() + part[1:] if mapping == "speed" else "", mapping] + figures(mix)
                        + [slack if mapping == "speed" else ""])
    missing = sorted(set(speed) - set(PARTS))
    if missing:
        fail(f"parts without a row: {', '.join(missing)}")
    for mapping, total in (("speed", speed_total), ("area", mapped_total)):
        rows.append(["Whole design" if mapping == "speed" else "", mapping] + figures(total) + [""])
    lines += table(["Part", "Mapping"] + COLUMNS + ["Slack (ps)"], rows)

    lines += [
        "",
        "The sums of the units and the syntheses of the whole design are compared in the following",
        "table.",
        "",
    ]
    rows = [
        ["Units synthesised alone, summed", "speed", f"{sum(c for n, (c, _) in sums['speed'].items() if n != 'macro'):,.0f}",
         area(total_area(sums["speed"]))],
        ["Units kept as blocks", "speed", f"{sum(c for n, (c, _) in kept_mix.items() if n != 'macro'):,.0f}",
         area(total_area(kept_mix))],
        [f"Flat, flow synthesis of {args.run}", "speed", f"{netlist_cells:,}", area(total_area(speed_total))],
        ["Flat", "area", f"{sum(c for n, (c, _) in mapped_total.items() if n != 'macro'):,.0f}",
         area(total_area(mapped_total))],
    ]
    lines += table(["Synthesis", "Mapping", "Cells", "Area"], rows)

    synth_flop = speed_total["flop"][1]
    synth_buffer = speed_total["buffer"][1]
    synth_logic = total_area(speed_total) - synth_flop - synth_buffer
    lines += [
        "",
        f"The placed cells of {args.run} are split by family below, as ``make measure`` counts them:",
        "standard cells, taps and ties, without fill and decap cells and without the macros. Clock tree",
        "cells are the buffers, inverters and clock gates reached from a clock port, with the flow's",
        "named tree cells. Hold buffers are named hold and a number (``scripts/hold_buffers.tcl``),",
        "repair buffers are the other buffers that the flow named, and port and scan buffers are the",
        "input, output and scan chain buffers. The fill and decap cells left out number",
        f"{other['fill'][0]:,} ({area(other['fill'][1])} um2), the macros {other['macros'][0]}"
        f" ({area(other['macros'][1])} um2).",
        "",
    ]
    rows = [[name[0].upper() + name[1:], f"{count:,}", area(value), f"{100.0 * value / placed_total:.1f}%"]
            for name, (count, value) in placed.items()]
    rows.append(["Total", f"{sum(count for count, _ in placed.values()):,}", area(placed_total), "100.0%"])
    lines += table(["Family", "Instances", "Area", "Share"], rows)

    lines += [
        "",
        "The next table leads from the flow's synthesis to the placed area. Global placement removes",
        "the buffers that ABC inserted, and the scan swap turns every DFFHQNx1 into an SDFHx1.",
        "",
    ]
    steps = [
        ["Synthesis", area(total_area(speed_total))],
        ["ABC buffers removed", area(-synth_buffer)],
        ["Scan flip-flops", area(placed["flip-flops"][1] - synth_flop)],
        ["Logic sized and repaired", area(placed["logic"][1] - synth_logic)],
        ["Clock tree", area(placed["clock tree"][1])],
        ["Hold buffers", area(placed["hold buffers"][1])],
        ["Repair buffers", area(placed["repair buffers"][1])],
        ["Port and scan buffers", area(placed["port and scan buffers"][1])],
        ["Taps and ties", area(placed["taps and ties"][1])],
        ["Placed", area(placed_total)],
    ]
    lines += table(["Step", "Area"], steps)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cell area by unit, mapping and cell family")
    parser.add_argument("--units", required=True, help="folder of the flow/unit.mk runs")
    parser.add_argument("--netlist", required=True, help="the flow's synthesized netlist")
    parser.add_argument("--stat", required=True, help="the flow's synth_stat.txt")
    parser.add_argument("--dump", required=True, help="prefix of the scripts/area_dump.tcl files")
    parser.add_argument("--run", required=True, help="the run that built the netlist and database")
    parser.add_argument("--source", required=True, help="the sources of the unit runs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail("the run that built the database is not named")
    if not args.flow_home:
        fail("FLOW_HOME is not set")
    lines = fragment(args)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
