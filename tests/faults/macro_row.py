# Plants a deliberate fault for the floorplan check's own test: one macro a row higher, off the M4 tracks
"""Usage: macro_row.py IN.def OUT.def MACRO

MACRO is moved up by one placement row (270 nm), which no multiple of the
48 nm M4 track pitch matches, and the words the check must then report are
printed.
"""

import re
import sys

ROW = 270
COMPONENT = re.compile(r"^(\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) \S+ ;\s*)$")


def main() -> int:
    source, target, macro = sys.argv[1:4]
    found = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            match = COMPONENT.match(line)
            if match and not found and match.group(2).replace("\\", "") == macro:
                found = True
                line = match.group(1) + str(int(match.group(3)) + ROW) + match.group(4)
            out.write(line)
    if not found:
        print(f"macro_row.py: no placed component {macro} in {source}", file=sys.stderr)
        return 1
    print(f"{macro} has")
    return 0


if __name__ == "__main__":
    sys.exit(main())
