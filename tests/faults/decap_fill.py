# Plants a deliberate fault for the final layout check's own test: fill turned into decaps
"""Usage: decap_fill.py IN.def OUT.def

Each pair of abutting FILLER cells in a row becomes one DECAPx1 of the same
flavour, which has exactly their footprint. The layout stays free of
overlaps, and the area under decaps now counts as used. The words the check
must then report are printed.
"""

import re
import sys

FILLER = re.compile(r"^(\s*- )(\S+) FILLER_ASAP7_75t_(\S+) (\+ SOURCE \S+ )?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
FILLER_WIDTH = 0.108


def main() -> int:
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()

    units = None
    fillers = []
    count_line = None
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            count_line = index
        elif line.startswith("END COMPONENTS"):
            break
        elif count_line is not None:
            match = FILLER.match(line)
            if match:
                fillers.append((int(match.group(7)), int(match.group(6)), index, match))
    if units is None or count_line is None or not fillers:
        print(f"decap_fill.py: no units, components or fillers in {source}", file=sys.stderr)
        return 1

    width = round(FILLER_WIDTH * units)
    fillers.sort()
    dropped = set()
    pairs = 0
    previous = None
    for y, x, index, match in fillers:
        if (previous is not None and previous[0] == y and previous[1] + width == x
                and previous[3].group(3) == match.group(3) and previous[3].group(8) == match.group(8)):
            first = previous[3]
            lines[previous[2]] = (f"{first.group(1)}{first.group(2)} DECAPx1_ASAP7_75t_{first.group(3)} "
                                  f"{first.group(4) or ''}+ {first.group(5)} ( {first.group(6)} {first.group(7)} ) "
                                  f"{first.group(8)} ;\n")
            dropped.add(index)
            pairs += 1
            previous = None
            continue
        previous = (y, x, index, match)

    total = int(lines[count_line].split()[1])
    lines[count_line] = f"COMPONENTS {total - len(dropped)} ;\n"
    with open(target, "w") as out:
        out.writelines(line for index, line in enumerate(lines) if index not in dropped)
    print(f"decap_fill.py: {pairs} filler pairs turned into decaps", file=sys.stderr)
    print("is used, over")
    return 0


if __name__ == "__main__":
    sys.exit(main())
