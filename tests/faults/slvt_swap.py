# Plants a deliberate fault for the final layout check's own test: logic cells swapped to SLVT
"""Usage: slvt_swap.py IN.def OUT.def SLVT.lef

Every logic cell of the LVT or RVT flavour whose SLVT twin is in SLVT.lef
takes the twin as its master. The twins have the same footprint, so only
the threshold mix changes. The words the check must then report are printed.
"""

import re
import sys

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(?:L|R)( .*)$", re.S)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main() -> int:
    source, target, library = sys.argv[1:4]
    with open(library) as handle:
        twins = set(re.findall(r"^MACRO (\S+)_ASAP7_75t_SL\s*$", handle.read(), re.M))

    swapped = 0
    kept = 0
    in_components = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match and not match.group(2).startswith(PHYSICAL):
                    if match.group(2) in twins:
                        line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
                        swapped += 1
                    else:
                        kept += 1
            out.write(line)
    if swapped == 0:
        print(f"slvt_swap.py: no cell of {source} has a twin in {library}", file=sys.stderr)
        return 1
    print(f"slvt_swap.py: {swapped} cells swapped, {kept} without a twin", file=sys.stderr)
    print("of the logic cells are SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
