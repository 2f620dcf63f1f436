#!/usr/bin/env python3
"""Write the design description of a patched copy: design.json with its RTL
and testbench paths moved into the copy's folder.

Usage: design.py DESIGN_JSON FOLDER [CLK_ROOT_PERIOD_NS [TEST ...]] > FOLDER/design.json

RTL files that the patch added are listed too, in name order. A period
given sets clk_root's period and target, so that the bench and gate-level
runs see a grade's clock. The tests named after it, which the patch added
to the testbench, run after the test of the bench's last run, in that run,
since sign-off takes twelve runs at most.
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
    if len(sys.argv) > 4:
        runs = design["bench"]["plusargs"]
        words = runs[-1].split()
        tests = [word for word in words if word.startswith("+test=")]
        if len(tests) != 1:
            raise ValueError(f"no single test in the bench's last run: {runs[-1]}")
        chained = ",".join([tests[0]] + sys.argv[4:])
        runs[-1] = " ".join(chained if word == tests[0] else word for word in words)
    print(json.dumps(design, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
