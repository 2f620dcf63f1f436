#!/usr/bin/env python3
"""Compare the chip-level timing through the views with the block's own timing.

Usage: check_chip_views.py [--tolerance PS] [--runs 'func_ss ...'] RUN_DIR VIEWS_DIR REPORT

RUN_DIR holds, for every run MODE_CORNER, the block's slacks per port bit
(block_MODE_CORNER.txt), the chip's (chip_MODE_CORNER.txt) and the block's
reference registers (block_MODE_CORNER_reference.txt). Exits 0 when every
check passes, 1 when one fails or a file is missing or can't be read.
"""

import argparse
import collections
import pathlib
import re
import sys

DESIGN = "vicosa_cbr"
CHECKS = ("setup", "hold")

# The views' SDC is written at SS, so its reference registers are those of SS.
# It is written with the port drivers and the Liberty views without them, so
# the register nearest the mean can differ by a few picoseconds of arrival.
# A differing register is noted, not failed.
SDC_CORNER = "ss"


class CheckError(Exception):
    pass


def read_slacks(path):
    """{(group, bit): {"setup": slack or None, "hold": slack or None}}"""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: four fields expected")
        group, bit, setup, hold = fields
        try:
            slacks[(group, bit)] = {check: None if value == "none" else float(value)
                                    for check, value in zip(CHECKS, (setup, hold))}
        except ValueError:
            raise CheckError(f"{path}:{number}: a slack is not a number")
    if not slacks:
        raise CheckError(f"{path} is empty")
    return slacks


def read_references(path):
    """{clock: register clock pin} of the block's run"""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    references = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}: five fields expected in '{line}'")
        references[fields[0]] = fields[1]
    return references


def sdc_references(path):
    """{clock: reference pin} of the port budgets in a view's SDC"""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    found = collections.defaultdict(set)
    pattern = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]")
    for match in pattern.finditer(path.read_text()):
        found[match.group(1)].add(match.group(2).replace("\\/", "/"))
    if not found:
        raise CheckError(f"{path} has no port budget with a reference pin")
    return found


def compare(mode, corner, block, chip, tolerance, failures):
    """Rows of the summary table, one a port group"""
    rows = []
    groups = collections.OrderedDict()
    for key in block:
        groups.setdefault(key[0], []).append(key[1])
    for group, bits in groups.items():
        row = {"group": group}
        for check in CHECKS:
            block_worst = chip_worst = None
            optimism = None
            for bit in bits:
                block_slack = block[(group, bit)][check]
                chip_slack = chip.get((group, bit), {}).get(check)
                if block_slack is not None:
                    block_worst = block_slack if block_worst is None else min(block_worst, block_slack)
                if chip_slack is not None:
                    chip_worst = chip_slack if chip_worst is None else min(chip_worst, chip_slack)
                if block_slack is None:
                    continue
                if chip_slack is None:
                    failures.append(f"FAIL {mode} {corner} {group} {bit} {check}: no path through the view, "
                                    f"block slack {block_slack:.2f} ps")
                    continue
                difference = chip_slack - block_slack
                if optimism is None or difference > optimism[0]:
                    optimism = (difference, bit)
                if difference > tolerance:
                    failures.append(f"FAIL {mode} {corner} {group} {bit} {check}: view {chip_slack:.2f} ps, "
                                    f"block {block_slack:.2f} ps, {difference:.2f} ps more optimistic")
            if block_worst is not None and chip_worst is None:
                failures.append(f"FAIL {mode} {corner} {group} {check}: no path in the chip run")
            row[check] = (chip_worst, block_worst, optimism)
        missing = [key for key in chip if key not in block]
        if missing:
            failures.append(f"FAIL {mode} {corner}: the chip run has bits that the block lacks, "
                            f"{' '.join(bit for _, bit in missing[:5])}")
        rows.append(row)
    return rows


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--runs", default="func_ss func_tt func_ff shift_ss shift_tt shift_ff")
    parser.add_argument("run_dir", type=pathlib.Path)
    parser.add_argument("views_dir", type=pathlib.Path)
    parser.add_argument("report", type=pathlib.Path)
    options = parser.parse_args()

    failures = []
    notes = []
    lines = [f"Timing views of {options.views_dir} at the chip against the routed block, "
             f"tolerance {options.tolerance:g} ps",
             "Worst slack of each port group (ps), through the view and in the block's own run. The",
             "last column of each check is the largest amount by which one bit's view slack exceeds",
             "the block's, and that bit.",
             ""]
    header = (f"{'mode':<6}{'corner':<7}{'group':<10}"
              f"{'setup view':>11}{'block':>9}{'diff':>9}  {'worst bit':<22}"
              f"{'hold view':>10}{'block':>9}{'diff':>9}  {'worst bit':<22}")
    lines.append(header)
    runs = options.runs.split()
    if not runs:
        failures.append("FAIL: no run to check")
    for run in runs:
        mode, _, corner = run.partition("_")
        try:
            block = read_slacks(options.run_dir / f"block_{run}.txt")
            chip = read_slacks(options.run_dir / f"chip_{run}.txt")
            references = read_references(options.run_dir / f"block_{run}_reference.txt")
            if corner == SDC_CORNER:
                named = sdc_references(options.views_dir / f"{DESIGN}_{mode}.sdc")
                for clock, pins in sorted(named.items()):
                    if pins != {references.get(clock)}:
                        notes.append(f"NOTE {mode} {corner}: the view's SDC refers {clock} to "
                                        f"{' '.join(sorted(pins))}, the block's run to {references.get(clock)}")
        except CheckError as error:
            failures.append(f"FAIL {mode} {corner}: {error}")
            continue
        for row in compare(mode, corner, block, chip, options.tolerance, failures):
            cells = []
            for check in CHECKS:
                view, own, optimism = row[check]
                difference = None if view is None or own is None else view - own
                worst = "-" if optimism is None else f"{optimism[0]:+.1f} {optimism[1]}"
                cells.append(f"{number(view):>11}{number(own):>9}{number(difference):>9}  {worst:<22}")
            lines.append(f"{mode:<6}{corner:<7}{row['group']:<10}" + "".join(cells))

    lines.append("")
    lines += notes
    lines += failures
    lines.append(f"FAILED: {len(failures)} checks" if failures else "PASSED: every port bit within tolerance")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("FAIL ")))
    if failures:
        print(f"{len(failures)} failures, listed in {options.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
