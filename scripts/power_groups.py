#!/usr/bin/env python3
"""Vicosa-CBR power by group, from sign-off's power run.

    power_groups.py SIGNOFF_OUT

SIGNOFF_OUT is the folder of a sign-off run that ran the power check
(power/instances.tsv, with each instance's cell and power in watts, and
report.json). Instances are grouped by cell and name, as doc/plan.rst
groups them:

    SRAM macros          the fakeram cells (their Liberty power)
    flops and latches    DFF*, SDF*, DHL*, DLL*
    clock gates          ICG*
    clock tree buffers   instances named clkbuf* (tree, gate copies, delay
                         cells, the hclk scan delay line)
    hold buffers         instances named hold*
    spare cells          instances named spare_*
    other logic          the rest

The groups' sum is compared with the run's power_mw; the difference is what
the configuration adds (the specification's macro figures). Any row or
column that cannot be read, or a sum that differs from the run's own internal, switching and leakage
figures by more than 0.5% stops the script with exit 1.
"""

import csv
import json
import re
import sys
from pathlib import Path

GROUPS = (
    "SRAM macros (Liberty)",
    "flops and latches",
    "clock gates",
    "clock tree buffers",
    "hold buffers",
    "spare cells",
    "other logic",
)
PARTS = ("internal", "switching", "leakage")


class PowerError(Exception):
    pass


def group_of(name, cell):
    if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
        return GROUPS[0]
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return GROUPS[1]
    if cell.startswith("ICG"):
        return GROUPS[2]
    leaf = name.split("/")[-1]
    if name.startswith("clkbuf") or leaf.startswith("clkbuf"):
        return GROUPS[3]
    if name.startswith("hold"):
        return GROUPS[4]
    if name.startswith("spare_"):
        return GROUPS[5]
    return GROUPS[6]


def column(header, names, path):
    for candidate in names:
        for index, title in enumerate(header):
            if title.strip().lower() == candidate:
                return index
    raise PowerError(f"{path}: no column {' or '.join(names)} in {header}")


def main(argv):
    if len(argv) != 2:
        raise PowerError(__doc__)
    out = Path(argv[1])
    table = out / "power" / "instances.tsv"
    report = out / "report.json"
    for path in (table, report):
        if not path.is_file():
            raise PowerError(f"{path} is missing")

    sums = {group: dict.fromkeys(PARTS + ("total",), 0.0) for group in GROUPS}
    counts = dict.fromkeys(GROUPS, 0)
    with open(table, newline="") as text:
        rows = csv.reader(text, delimiter="\t")
        header = next(rows, None)
        if not header:
            raise PowerError(f"{table}: empty")
        at = {
            "instance": column(header, ("instance", "name"), table),
            "cell": column(header, ("cell", "master"), table),
            "internal": column(header, ("internal", "internal_mw", "internal_w"), table),
            "switching": column(header, ("switching", "switching_mw", "switching_w"), table),
            "leakage": column(header, ("leakage", "leakage_mw", "leakage_w"), table),
            "total": column(header, ("total", "total_mw", "total_w", "power", "power_mw"), table),
        }
        scale = 1e3 if header[at["total"]].strip().lower().endswith("_w") else 1.0
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                name = row[at["instance"]]
                cell = row[at["cell"]]
                values = {part: float(row[at[part]]) * scale for part in PARTS + ("total",)}
            except (IndexError, ValueError) as error:
                raise PowerError(f"{table}:{number}: cannot read {row}: {error}") from None
            group = group_of(name, cell)
            counts[group] += 1
            for part, value in values.items():
                sums[group][part] += value

    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise PowerError(f"{report}: no power_mw figure")
    for part in PARTS:
        key = f"{part}_power_mw"
        if key in figures:
            mine = sum(sums[group][part] for group in GROUPS)
            if abs(mine - figures[key]) > 0.005 * max(abs(figures[key]), 1e-9) + 1e-6:
                raise PowerError(f"{part}: instances sum to {mine:.3f} mW, the run gives {figures[key]:.3f} mW")

    instances = sum(sums[group]["total"] for group in GROUPS)
    print(f"Power by group of {out}, on the workload (mW)")
    print(f"{'group':<26} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for group in GROUPS:
        row = sums[group]
        print(f"{group:<26} {counts[group]:>9} {row['internal']:>9.2f} {row['switching']:>9.2f} "
              f"{row['leakage']:>9.2f} {row['total']:>9.2f}")
    print(f"{'instances':<26} {sum(counts.values()):>9} {'':>9} {'':>9} {'':>9} {instances:>9.2f}")
    added = figures["power_mw"] - instances
    print(f"{'added by the configuration':<26} {'':>9} {'':>9} {'':>9} {'':>9} {added:>9.2f}")
    print(f"{'power_mw':<26} {'':>9} {'':>9} {'':>9} {'':>9} {figures['power_mw']:>9.2f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except PowerError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
