# Plants a deliberate fault for the floorplan check's own test: one macro a row higher, off the M4 tracks
"""Usage: macro_row.py IN.def OUT.def MACRO

MACRO is moved up by one placement row (270 nm), which no multiple of the
48 nm M4 track pitch matches, and the words the check must then report are
printed.
"""

import sys

from component_edit import edit_component

ROW = 270


def main() -> int:
    source, target, macro = sys.argv[1:4]
    found = edit_component(source, target, macro, lambda x, y, orientation: (x, y + ROW, orientation))
    if found is None:
        print(f"macro_row.py: no placed component {macro} in {source}", file=sys.stderr)
        return 1
    print(f"{macro} has")
    return 0


if __name__ == "__main__":
    sys.exit(main())
