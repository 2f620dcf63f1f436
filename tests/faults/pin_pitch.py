# Plants a deliberate fault for the floorplan check's own test: one south pin moved off its pitch
"""Usage: pin_pitch.py IN.def OUT.def PIN SHIFT

PIN, a bit of a bus on the south edge, is moved east by SHIFT database units.
The check walks a bus from its highest bit, so the distance it reports is
the one from the next higher bit, which is printed with the check's words.
"""

import re
import sys

LOCATION = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")


def main() -> int:
    source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if not bit:
        print(f"pin_pitch.py: {pin} is not a bus bit", file=sys.stderr)
        return 1
    before = f"{bit.group(1)}[{int(bit.group(2)) + 1}]"

    with open(source) as handle:
        lines = handle.readlines()
    units = None
    places = {}
    current = None
    in_pins = False
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            entry = re.match(r"^\s*- (\S+) \+ NET", line)
            if entry:
                current = entry.group(1)
            location = LOCATION.match(line)
            if location and current in (pin, before):
                places[current] = (index, location)
    if units is None or pin not in places or before not in places:
        print(f"pin_pitch.py: no units, or no pins {pin} and {before} in {source}", file=sys.stderr)
        return 1

    index, location = places[pin]
    moved = int(location.group(2)) + shift
    lines[index] = f"{location.group(1)}{moved}{location.group(3)}"
    with open(target, "w") as out:
        out.writelines(lines)
    distance = (moved - int(places[before][1].group(2))) / units
    print(f"{pin} {distance:.3f} um after the pin before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
