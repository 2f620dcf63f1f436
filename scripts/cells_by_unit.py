#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level instance.

Usage: cells_by_unit.py NETLIST LIBERTY...

Instance names carry the path of the unit that they came from (u_merge/x),
so the first part of the name gives the unit. Areas come from the Liberty
files, the first definition of a cell winning as in synthesis, and include
the macros, which are counted apart from the cells.
"""

import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL")
MACRO = re.compile(r"^fake")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = AREA.match(line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
                    name = None
    return areas


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: cells_by_unit.py NETLIST LIBERTY...", file=sys.stderr)
        return 2
    areas = read_areas(sys.argv[2:])
    cells = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    area = collections.Counter()
    unknown = set()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master, name = match.groups()
            if master not in areas:
                unknown.add(master)
                continue
            name = name.lstrip("\\")
            unit = name.split("/", 1)[0] if "/" in name else "(top)"
            area[unit] += areas[master]
            if MACRO.match(master):
                macros[unit] += 1
                continue
            cells[unit] += 1
            if SEQUENTIAL.search(master):
                flops[unit] += 1
    if unknown:
        print("cells_by_unit.py: no Liberty area for " + " ".join(sorted(unknown)), file=sys.stderr)
        return 1
    print(f"{'unit':<24}{'cells':>9}{'flops':>9}{'macros':>8}{'area_um2':>12}")
    for unit in sorted(area, key=lambda key: -cells[key]):
        print(f"{unit:<24}{cells[unit]:>9}{flops[unit]:>9}{macros[unit]:>8}{area[unit]:>12.1f}")
    totals = [sum(counter.values()) for counter in (cells, flops, macros)]
    print(f"{'total':<24}{totals[0]:>9}{totals[1]:>9}{totals[2]:>8}{sum(area.values()):>12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
