# Plants a deliberate fault for the floorplan check's own test: one standard cell in a macro halo
"""Usage: halo_cell.py IN.def OUT.def MACRO

The first placed standard cell is moved into the row just below MACRO, at
the macro's own x, and the words the check must then report are printed.
"""

import re
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ )(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)( ;\s*)$")
ROW = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+) ")


def main() -> int:
    source, target, macro = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.readlines()

    rows = {}
    corner = None
    cell = None
    for index, line in enumerate(lines):
        row = ROW.match(line)
        if row:
            rows[int(row.group(1))] = row.group(2)
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        if match.group(2).replace("\\", "") == macro:
            corner = (int(match.group(5)), int(match.group(6)), match.group(2))
        elif cell is None and match.group(4) == "PLACED":
            cell = (index, match)
    if corner is None or cell is None:
        print(f"halo_cell.py: no macro {macro} or no placed cell in {source}", file=sys.stderr)
        return 1
    below = [y for y in rows if y < corner[1]]
    if not below:
        print(f"halo_cell.py: no row below {macro}", file=sys.stderr)
        return 1

    y = max(below)
    index, match = cell
    lines[index] = f"{match.group(1)}PLACED ( {corner[0]} {y} ) {rows[y]}{match.group(8)}"
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"{match.group(2)} in the halo of {corner[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
