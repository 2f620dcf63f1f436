#!/usr/bin/env python3
"""Compare the port slacks of two layouts, from the block runs of the chip-level
view check, by mode, corner and port group.

Usage: port_timing.py RELEASE_CHIP_VIEWS ECO_CHIP_VIEWS
"""

import pathlib
import sys

RUNS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "tt", "ff")]


def read(path):
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unread line: {line}")
        group, port, setup, hold = words
        if (setup, hold) == ("none", "none"):
            # an input that loads nothing
            slacks[port] = (group, None, None)
        else:
            slacks[port] = (group, float(setup), float(hold))
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 1
    before_dir, after_dir = (pathlib.Path(arg) for arg in sys.argv[1:])
    print(f"{'run':<10} {'group':<8} {'ports':>5} {'setup before':>13} {'after':>8} "
          f"{'hold before':>12} {'after':>8} {'changed':>8} {'largest change':>15}")
    for run in RUNS:
        before = read(before_dir / f"block_{run}.txt")
        after = read(after_dir / f"block_{run}.txt")
        if set(before) != set(after):
            print(f"port_timing.py: {run}: the ports differ", file=sys.stderr)
            return 1
        # An input that loaded nothing before and loads registers now is
        # listed on its own. Its slacks must be no worse than the worst of
        # its group before, which the neighbours' budgets already cover.
        lost = [port for port in before if before[port][1] is not None and after[port][1] is None]
        if lost:
            print(f"port_timing.py: {run}: no longer timed: {' '.join(lost)}", file=sys.stderr)
            return 1
        gained = sorted(port for port in before if before[port][1] is None and after[port][1] is not None)
        for port in gained:
            group = after[port][0]
            timed = [entry for entry in before.values() if entry[0] == group and entry[1] is not None]
            if not timed:
                print(f"port_timing.py: {run}: newly timed {port} in a group timed nowhere before", file=sys.stderr)
                return 1
            setup_floor = min(entry[1] for entry in timed)
            hold_floor = min(entry[2] for entry in timed)
            print(f"{run:<10} {group:<8} newly timed {port}: setup {after[port][1]:.1f} (group before "
                  f"{setup_floor:.1f}), hold {after[port][2]:.1f} (group before {hold_floor:.1f})")
            if after[port][1] < setup_floor or after[port][2] < hold_floor:
                print(f"port_timing.py: {run}: newly timed {port} below its group's worst before", file=sys.stderr)
                return 1
        for group in sorted({entry[0] for entry in before.values()}):
            ports = [port for port in before if before[port][0] == group and before[port][1] is not None
                     and after[port][1] is not None]
            changes = [max(abs(after[port][1] - before[port][1]), abs(after[port][2] - before[port][2]))
                       for port in ports]
            largest = max(range(len(ports)), key=lambda index: changes[index])
            print(f"{run:<10} {group:<8} {len(ports):>5} "
                  f"{min(before[port][1] for port in ports):>13.1f} {min(after[port][1] for port in ports):>8.1f} "
                  f"{min(before[port][2] for port in ports):>12.1f} {min(after[port][2] for port in ports):>8.1f} "
                  f"{sum(change > 0.5 for change in changes):>8} "
                  f"{changes[largest]:>6.1f} {ports[largest]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
