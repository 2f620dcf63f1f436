# Plants a deliberate fault for the floorplan check's own test: one macro in the wrong orientation
"""Usage: macro_orientation.py IN.def OUT.def MACRO

MACRO is mirrored about its vertical axis where it stands (N to FN, FN to N),
and the words the check must then report are printed.
"""

import sys

from component_edit import edit_component

MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}
DATABASE_NAME = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                 "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}


def main() -> int:
    source, target, macro = sys.argv[1:4]
    found = edit_component(source, target, macro, lambda x, y, orientation: (x, y, MIRRORED[orientation]))
    if found is None:
        print(f"macro_orientation.py: no placed component {macro} in {source}", file=sys.stderr)
        return 1
    orientation = found[2]
    print(f"{macro} is {DATABASE_NAME[MIRRORED[orientation]]}, not {DATABASE_NAME[orientation]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
