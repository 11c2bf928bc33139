# ============================================================================
# unit_cells.py : generates the specification's cell counts by unit
# ============================================================================
#
# Reads the report by unit that flow/synth.tcl writes before it flattens
# (build/LEVEL/reports/synth_stat_units.txt) and prints the table of
# section 8.3 of the specification for that level.

import re
import sys
from collections import Counter

COUNT = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
HIERARCHY_TOP = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")


def fail(message):
    sys.exit(f"unit_cells: {message}")


def read_sections(path):
    with open(path) as file:
        text = file.read()
    parts = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    if len(parts) < 3:
        fail(f"no module sections in {path}")
    return list(zip(parts[1::2], parts[2::2]))


def local_cells(name, body):
    # Cell types follow the module's own 'cells' line and end at its
    # 'submodules' line or the chip area lines.
    cells = Counter()
    declared = None
    in_cells = False
    for line in body.splitlines():
        match = COUNT.match(line)
        if match is None:
            in_cells = False
            continue
        count, _, label = match.groups()
        if label == "cells":
            declared = int(count)
            in_cells = True
        elif label == "submodules":
            in_cells = False
        elif in_cells:
            cells[label] += int(count)
    if declared is None:
        fail(f"no cell count for {name}")
    if sum(cells.values()) != declared:
        fail(f"{name}: cell types add to {sum(cells.values())}, not {declared}")
    return cells


def hierarchy_total(body, top):
    for line in body.splitlines():
        match = HIERARCHY_TOP.match(line)
        if match and match.group(2) == top:
            return int(match.group(1))
    fail(f"no total for {top} in the design hierarchy")


def main():
    if len(sys.argv) != 2:
        fail("usage: unit_cells.py build/LEVEL/reports/synth_stat_units.txt")
    sections = read_sections(sys.argv[1])

    # Units by instance
    top = None
    units = {}
    cells = {}
    flops = Counter()
    macros = Counter()
    hierarchy = None
    for name, body in sections:
        if name == "design hierarchy":
            hierarchy = body
            continue
        if "$" not in name:
            if top is not None:
                fail(f"two top modules, {top} and {name}")
            top = name
            path = [name]
        else:
            module, instance = name.split("$", 1)
            path = instance.split(".")
            if len(path) == 2:
                units[path[1]] = module
        unit = path[1] if len(path) > 1 else None
        for cell, count in local_cells(name, body).items():
            if re.search(r"_ASAP7_75t_(L|R|SL)$", cell):
                cells[unit] = cells.get(unit, 0) + count
                if cell.startswith("DFF"):
                    flops[unit] += count
            elif cell.startswith("$"):
                fail(f"{name}: unmapped cell {cell}")
            else:
                macros[unit] += count
    if top is None or hierarchy is None:
        fail("report has no top module or no design hierarchy")

    # Cross-check against the report's own total
    counted = sum(cells.values()) + sum(macros.values())
    total = hierarchy_total(hierarchy, top)
    if counted != total:
        fail(f"units add to {counted} cells, the report gives {total}")

    # Table
    rows = [(units[unit], cells.get(unit, 0), flops[unit], macros[unit]) for unit in units]
    rows.sort(key=lambda row: -row[1])
    if cells.get(None, 0) or macros[None]:
        rows.append((f"{top}, own cells", cells.get(None, 0), flops[None], macros[None]))
    rows.append((f"{top}, units together", sum(cells.values()), sum(flops.values()), sum(macros.values())))
    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  ======  ==========  ================"
    print(rule)
    print(f"{'Unit':<{width}}  {'Cells':>6}  {'Flip-flops':>10}  Macros or blocks")
    print(rule)
    for name, count, flop_count, macro_count in rows:
        line = f"{name:<{width}}  {count:>6,}  {flop_count:>10,}  {macro_count if macro_count else '':>16}"
        print(line.rstrip())
    print(rule)


main()
