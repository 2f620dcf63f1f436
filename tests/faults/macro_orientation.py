# Plants a deliberate fault for the floorplan check's own test: one macro in the wrong orientation
"""Usage: macro_orientation.py IN.def OUT.def MACRO

MACRO is mirrored about its vertical axis where it stands (N to FN, FN to N),
and the words the check must then report are printed.
"""

import re
import sys

MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}
DATABASE_NAME = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                 "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
COMPONENT = re.compile(r"^(\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)( ;\s*)$")


def main() -> int:
    source, target, macro = sys.argv[1:4]
    found = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            match = COMPONENT.match(line)
            if match and found is None and match.group(2).replace("\\", "") == macro:
                found = match.group(3)
                line = match.group(1) + MIRRORED[found] + match.group(4)
            out.write(line)
    if found is None:
        print(f"macro_orientation.py: no placed component {macro} in {source}", file=sys.stderr)
        return 1
    print(f"{macro} is {DATABASE_NAME[MIRRORED[found]]}, not {DATABASE_NAME[found]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
