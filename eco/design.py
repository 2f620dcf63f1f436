#!/usr/bin/env python3
"""Write the design description of a patched copy: design.json with its RTL
and testbench paths moved into the copy's folder.

Usage: design.py DESIGN_JSON FOLDER [CLK_ROOT_PERIOD_NS [TEST ...]] > FOLDER/design.json

RTL files that the patch added are listed too, in name order. A period
given sets clk_root's period and target, so that the bench and gate-level
runs see a grade's clock. Each test named after it is added to the bench
runs with seed 1, for tests that the patch added to the testbench.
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
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 1
    design = json.loads(pathlib.Path(sys.argv[1]).read_text())
    folder = sys.argv[2].rstrip("/")
    files = [moved(path, folder) for path in design["files"]]
    added = sorted(str(path) for path in pathlib.Path(folder, "rtl").glob("*.sv") if str(path) not in files)
    if added:
        files = sorted(files + added, key=lambda path: pathlib.Path(path).name)
    design["files"] = files
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], folder)
    if len(sys.argv) >= 4:
        period = float(sys.argv[3])
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_root"]
        if len(clocks) != 1:
            raise KeyError("no clk_root clock in the design description")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
    for test in sys.argv[4:]:
        run = f"+test={test} +seed=1"
        if run in design["bench"]["plusargs"]:
            raise ValueError(f"the bench already runs {test}")
        design["bench"]["plusargs"].append(run)
    print(json.dumps(design, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
