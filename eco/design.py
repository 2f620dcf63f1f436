#!/usr/bin/env python3
"""Write the design description of the patched copy: design.json with its RTL
and testbench paths moved into the copy's folder.

Usage: design.py DESIGN_JSON FOLDER > FOLDER/design.json
"""

import json
import pathlib
import sys


def moved(path, folder):
    if path.startswith(("rtl/", "tb/")):
        moved_path = f"{folder}/{path}"
        if not pathlib.Path(moved_path).is_file():
            raise FileNotFoundError(moved_path)
        return moved_path
    return path


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 1
    design = json.loads(pathlib.Path(sys.argv[1]).read_text())
    folder = sys.argv[2].rstrip("/")
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], folder)
    print(json.dumps(design, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
