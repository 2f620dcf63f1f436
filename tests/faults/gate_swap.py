# Plants a deliberate fault for the equivalence check's own test: one AND2 swapped for an OR2
"""Usage: gate_swap.py IN.v OUT.v REGISTER

The AND2x2 nearest to the D pin of the flop named REGISTER (searched
breadth-first through its fan-in, up to five gates back) becomes an OR2x2 of
the same flavour, which has the same pins, and its name is printed. A
register's name comes from the RTL, so the fault stays put when synthesis
renumbers the gates.
"""

import re
import sys

CELL = re.compile(r"^ (\w+) (\\?\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Y", "QN", "Q", "CON", "SN")


def main() -> int:
    source, target, register = sys.argv[1:4]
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
    for _ in range(5):
        following = []
        for net in level:
            name = driver.get(net)
            if name is None:
                continue
            master, pins, _ = cells[name]
            if master.startswith("AND2x2_"):
                found = name
                break
            if master.startswith(("DFF", "SDF", "DLL", "DHL")):
                continue
            following += [net for pin, net in pins.items() if pin not in OUTPUTS]
        if found:
            break
        level = following
    if found is None:
        print(f"gate_swap.py: no AND2x2 within five gates of {register}/D", file=sys.stderr)
        return 1

    match = cells[found][2]
    head = text[match.start():match.end()]
    swapped = head.replace("AND2x2_", "OR2x2_", 1)
    with open(target, "w") as out:
        out.write(text[:match.start()] + swapped + text[match.end():])
    print(found)
    return 0


if __name__ == "__main__":
    sys.exit(main())
