#!/usr/bin/env python3
"""Count and area of the logic cells of a placed or routed DEF, by kind and threshold.

Usage: cell_mix.py DEF LEF...

Kinds: flops and latches, buffers and inverters, delay cells, other logic.
Taps, fillers, decaps and macros are left out. Exits 1 when the DEF has no
logic cell or names a master that no LEF gives.
"""

import re
import sys

KINDS = (
    ("flops", re.compile(r"^(S?DF|DH|DL|ICG)")),
    ("buffers", re.compile(r"^(BUF|INV|CKINV)")),
    ("delay", re.compile(r"^HB\d")),
    ("logic", re.compile(r".")),
)
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def main():
    if len(sys.argv) < 3:
        print(__doc__.splitlines()[2], file=sys.stderr)
        return 2
    sizes = lef_sizes(sys.argv[2:])
    with open(sys.argv[1]) as handle:
        text = handle.read()
    if "END COMPONENTS" not in text:
        print(f"cell_mix.py: no COMPONENTS section in {sys.argv[1]}", file=sys.stderr)
        return 1
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    table = {}
    missing = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        if SKIP.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        kind = next(name for name, pattern in KINDS if pattern.match(master))
        flavour = master.rsplit("_", 1)[-1]
        count, area = table.get((kind, flavour), (0, 0.0))
        table[(kind, flavour)] = (count + 1, area + sizes[master])
    if missing or not table:
        print(f"cell_mix.py: no logic cells, or masters without a LEF: {sorted(missing)[:5]}", file=sys.stderr)
        return 1
    print(f"{'kind':<10} {'Vt':<4} {'cells':>8} {'area (um2)':>11}")
    for kind, _ in KINDS:
        for flavour in ("L", "R", "SL"):
            if (kind, flavour) in table:
                count, area = table[(kind, flavour)]
                print(f"{kind:<10} {flavour:<4} {count:>8} {area:>11.1f}")
    print(f"{'all':<10} {'':<4} {sum(c for c, _ in table.values()):>8} {sum(a for _, a in table.values()):>11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
