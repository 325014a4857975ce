#!/usr/bin/env python3
# ======================================================================
# compare_models.py  Slow and fast block models side by side
# ======================================================================

import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, quoted, mark, word = match.groups()
        if comment:
            continue
        yield quoted[1:-1] if quoted else (mark or word)


def parse(text):
    """Liberty groups as (kind, arguments, attributes, children)."""
    stream = [item for item in tokens(text.replace("\\\n", " ")) if item is not None]
    index = 0

    def group():
        nonlocal index
        kind = stream[index]
        index += 2
        arguments = []
        while stream[index] != ")":
            if stream[index] != ",":
                arguments.append(stream[index])
            index += 1
        index += 2
        attributes, children = {}, []
        while stream[index] != "}":
            if stream[index + 1] == "(":
                close = stream.index(")", index)
                if close + 1 < len(stream) and stream[close + 1] == "{":
                    children.append(group())
                    continue
                values = [item for item in stream[index + 2:close] if item != ","]
                attributes[stream[index]] = values
                index = close + 1
            else:
                attributes[stream[index]] = stream[index + 2]
                index += 3
            if stream[index] == ";":
                index += 1
        index += 1
        return kind, arguments, attributes, children

    return group()


def arcs(path):
    with open(path) as stream:
        library = parse(stream.read())
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"FAIL compare_models: {path} holds {len(cells)} cells, want 1")
    found = {}

    def walk(node):
        for child in node[3]:
            if child[0] in ("pin", "pg_pin"):
                pin = child[1][0]
                found.setdefault((pin, "", child[0]), {})
                for timing in (item for item in child[3] if item[0] == "timing"):
                    key = (pin, timing[2].get("related_pin", ""), timing[2].get("timing_type", ""))
                    tables = {}
                    for table in timing[3]:
                        values = table[2].get("values", [])
                        tables[table[0]] = [float(number) for row in values for number in row.split(",")]
                    found[key] = tables
            elif child[0] == "bus":
                walk(child)

    walk(cells[0])
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_models.py SLOW.lib FAST.lib")
    slow_path, fast_path = sys.argv[1:]
    slow, fast = arcs(slow_path), arcs(fast_path)
    faults = []

    for key in sorted(set(slow) ^ set(fast)):
        side = "slow" if key in slow else "fast"
        faults.append(f"{key[0]} {key[2] or 'pin'} from {key[1] or '-'} is in the {side} model only")

    # The fast corner must be quicker on every clock-to-output and insertion
    # table. Equal tables mean the fast view carries slow delays.
    ratios = []
    for key in sorted(set(slow) & set(fast)):
        if key[2] not in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table in ("cell_rise", "cell_fall"):
            slow_values, fast_values = slow[key].get(table, []), fast[key].get(table, [])
            if not slow_values or len(slow_values) != len(fast_values):
                faults.append(f"{key[0]} {key[2]} {table} tables differ in size")
                continue
            if any(quick >= late for quick, late in zip(fast_values, slow_values)):
                faults.append(f"{key[0]} {key[2]} from {key[1]} {table} is not faster at the fast corner")
            ratios.append(fast_values[0] / slow_values[0])

    print(f"Models: {len(slow)} pins and arcs in {slow_path}, {len(fast)} in {fast_path}")
    if ratios:
        print(f"Fast over slow delay, clock-to-output and insertion: {min(ratios):.3f} to {max(ratios):.3f}, "
              f"{len(ratios)} tables")
    for fault in faults[:20]:
        print(f"FAIL compare_models: {fault}")
    if faults:
        print(f"FAIL compare_models: {len(faults)} differences")
        sys.exit(1)
    print("PASS compare_models")


if __name__ == "__main__":
    main()
