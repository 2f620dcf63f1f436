# Plants a deliberate fault for the equivalence check's own test: one two-input AND, OR, NAND or NOR swapped for its dual
"""Usage: gate_swap.py IN.v OUT.v REGISTER LIBERTY...

The AND2, OR2, NAND2 or NOR2 nearest to the D pin of the flop named REGISTER
becomes its dual (AND2 and OR2, NAND2 and NOR2) of the same drive and
flavour, and its name, old master and new master are printed. The fan-in is
searched breadth-first in the order of the pins in the netlist, up to five
gates back and never through another flop, so the first gate found is always
the same one for a given netlist. A gate is passed over when its dual is
missing from the Liberty files or has other pins (NAND2xp5 has no NOR2 of
that drive). A register's name comes from the RTL, so the fault stays put
when synthesis renumbers the gates.
"""

import gzip
import re
import sys

CELL = re.compile(r"^[ \t]+(\w+) (\\?\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Y", "QN", "Q", "CON", "SN")
GATE = re.compile(r"^(NAND2|NOR2|AND2|OR2)(x[0-9p]+_\w+)$")
DUAL = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
DEPTH = 5


def library_pins(paths):
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\bcell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)', block).group(1)
            pins[name] = set(re.findall(r'\bpin\s*\(\s*"?(\w+)', block))
    return pins


def main() -> int:
    if len(sys.argv) < 5:
        print(__doc__.splitlines()[0], file=sys.stderr)
        return 1
    source, target, register = sys.argv[1:4]
    library = library_pins(sys.argv[4:])
    with open(source) as handle:
        text = handle.read()

    cells = {}
    driver = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins, match)
        for pin in OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = name.lstrip("\\")

    if register not in cells or "D" not in cells[register][1]:
        print(f"gate_swap.py: no flop {register} in {source}", file=sys.stderr)
        return 1

    level = [cells[register][1]["D"]]
    found = None
    for _ in range(DEPTH):
        following = []
        for net in level:
            name = driver.get(net)
            if name is None:
                continue
            master, pins, _ = cells[name]
            gate = GATE.match(master)
            if gate:
                dual = DUAL[gate.group(1)] + gate.group(2)
                if master in library and library.get(dual) == library[master]:
                    found = (name, master, dual)
                    break
                print(f"gate_swap.py: {name} ({master}) passed over, no {dual} with its pins", file=sys.stderr)
            if master.startswith(("DFF", "SDF", "DLL", "DHL")):
                continue
            following += [net for pin, net in pins.items() if pin not in OUTPUTS]
        if found:
            break
        level = following
    if found is None:
        print(f"gate_swap.py: no AND2, OR2, NAND2 or NOR2 with a dual within {DEPTH} gates of {register}/D",
              file=sys.stderr)
        return 1

    name, master, dual = found
    match = cells[name][2]
    head = text[match.start():match.end()]
    swapped = head.replace(master, dual, 1)
    with open(target, "w") as out:
        out.write(text[:match.start()] + swapped + text[match.end():])
    print(name, master, dual)
    return 0


if __name__ == "__main__":
    sys.exit(main())
