#!/usr/bin/env python3
"""Check the hand-off views of the final layout against it and each other.

Usage: check_views.py [--period PS] VIEWS_DIR RESULTS_DIR REPORT

PS is the grade's clk_root period (888.89 unless given).

Exits 0 when every check passes, 1 when one fails or a file can't be read.
"""

import hashlib
import pathlib
import re
import sys

DESIGN = "vicosa_cbr"
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
SIGNAL_LAYERS = {"M4", "M5"}
SUPPLY_LAYER = "M9"
COPIES = {
    f"{DESIGN}.gds": "6_final.gds",
    f"{DESIGN}.v": "6_final.v",
    f"{DESIGN}.spef": "5_2_route.spef",
}


class ViewError(Exception):
    pass


# Liberty groups
# A group is (kind, arguments, attributes, subgroups); attributes keep the
# raw text after the colon, or the argument list of a complex attribute.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ViewError("Liberty ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise ViewError(f"Liberty: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def group(kind):
        nonlocal position
        args = arguments()
        take("{")
        attributes, groups = {}, []
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = []
                while stream[position] != ";":
                    value.append(take())
                take(";")
                attributes[name] = " ".join(value).strip('"')
            elif stream[position] == "(":
                saved = position
                values = arguments()
                if stream[position] == "{":
                    position = saved
                    groups.append(group(name))
                else:
                    if stream[position] == ";":
                        take(";")
                    attributes.setdefault(name, values)
            else:
                raise ViewError(f"Liberty: unexpected '{stream[position]}' after '{name}'")
        take("}")
        return (kind, args, attributes, groups)

    kind = take()
    library = group(kind)
    if kind != "library":
        raise ViewError("Liberty: no library group")
    return library


def subgroups(node, kind):
    return [child for child in node[3] if child[0] == kind]


def table_first(node):
    """First value of a delay table."""
    values = node[2].get("values")
    if not values:
        raise ViewError(f"Liberty: table {node[0]} has no values")
    return float(values[0].split(",")[0])


def liberty_view(path):
    """Library name, port bits, and by pin the worst clock-to-output, clock
    tree delay and minimum period."""
    library = parse_liberty(path.read_text())
    widths = {}
    for bus_type in subgroups(library, "type"):
        widths[bus_type[1][0]] = (int(bus_type[2]["bit_from"]), int(bus_type[2]["bit_to"]))
    cells = subgroups(library, "cell")
    if len(cells) != 1 or cells[0][1] != [DESIGN]:
        raise ViewError(f"{path.name}: not one cell {DESIGN}")
    ports, clock_to_output, tree, period = set(), {}, {}, {}
    for node in cells[0][3]:
        if node[0] == "pin":
            pins = [(node[1][0], [node])]
        elif node[0] == "bus":
            # A bus has its arcs in a pin group for each bit, or for all.
            low, high = sorted(widths[node[2]["bus_type"]])
            bits = {pin[1][0]: pin for pin in subgroups(node, "pin")}
            names = [f"{node[1][0]}[{bit}]" for bit in range(low, high + 1)]
            if set(bits) - set(names):
                raise ViewError(f"{path.name}: bit groups outside bus {node[1][0]}")
            pins = [(name, [node] + ([bits[name]] if name in bits else [])) for name in names]
        else:
            continue
        for name, groups in pins:
            ports.add(name)
            for arc in [arc for group in groups for arc in subgroups(group, "timing")]:
                kind = arc[2].get("timing_type", "")
                delays = [table_first(table) for table in arc[3] if table[0] in ("cell_rise", "cell_fall")]
                if kind in ("rising_edge", "falling_edge") and delays:
                    clock_to_output[name] = max(clock_to_output.get(name, 0.0), *delays)
                if kind == "max_clock_tree_path" and delays:
                    tree[name] = max(delays)
                if kind == "minimum_period":
                    period[name] = max(table_first(table) for table in arc[3])
    return library[1][0], ports, (clock_to_output, tree, period)


# LEF abstract
def lef_view(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path.name}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size or "CLASS BLOCK ;" not in body:
        raise ViewError(f"{path.name}: no SIZE or CLASS BLOCK")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER (\S+) ;", pin.group(2))))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


# final layout
def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"{path.name}: no module {DESIGN}")
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?([^;]+);",
                                   module.group(2), re.M):
        for name in declaration.group(5).split(","):
            name = name.strip()
            if declaration.group(2):
                low, high = sorted((int(declaration.group(3)), int(declaration.group(4))))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise ViewError(f"{path.name}: no ports")
    return ports


def die_size(path):
    with path.open() as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if units:
                dbu = int(units.group(1))
            area = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
            if area:
                x0, y0, x1, y1 = map(int, area.groups())
                return (x1 - x0) / dbu, (y1 - y0) / dbu
    raise ViewError(f"{path.name}: no DIEAREA")


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def short(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (f" ({len(names)} in all)" if len(names) > 5 else "")


def main():
    arguments = sys.argv[1:]
    period_ps = 888.89
    if arguments[:1] == ["--period"] and len(arguments) > 1:
        period_ps = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 3:
        print("usage: check_views.py [--period PS] VIEWS_DIR RESULTS_DIR REPORT", file=sys.stderr)
        return 2
    views, results, report = (pathlib.Path(argument) for argument in arguments)
    lines, failed = [], 0

    def result(name, faults, detail):
        nonlocal failed
        if faults:
            failed += 1
            lines.append(f"FAIL {name}: " + "; ".join(faults[:10]))
        else:
            lines.append(f"pass {name}: {detail}")

    try:
        ports = netlist_ports(results / "6_final.v")
        width, height = die_size(results / "5_3_fill.def")

        # abstract
        name, size, pins = lef_view(views / f"{DESIGN}.lef")
        signal = {pin for pin, (use, _) in pins.items() if use == "SIGNAL"}
        faults = []
        if name != DESIGN:
            faults.append(f"macro {name}")
        if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
            faults.append(f"size {size[0]} x {size[1]} against the die's {width} x {height}")
        if signal != ports:
            faults.append(f"pins not in the netlist: {short(signal - ports) or 'none'}, "
                          f"ports without a pin: {short(ports - signal) or 'none'}")
        layers = {pin for pin in signal if not pins[pin][1] <= SIGNAL_LAYERS}
        if layers:
            faults.append(f"signal pins off {'/'.join(sorted(SIGNAL_LAYERS))}: {short(layers)}")
        supplies = {use: pin for pin, (use, layer) in pins.items() if use != "SIGNAL" and layer == {SUPPLY_LAYER}}
        if set(supplies) != {"POWER", "GROUND"}:
            faults.append(f"supply pins on {SUPPLY_LAYER}: {sorted(supplies.values())}")
        result("abstract", faults, f"{len(signal)} signal pins, die {width} x {height} um, supplies on {SUPPLY_LAYER}")

        # pin table
        rows = (views / f"{DESIGN}_pins.csv").read_text().splitlines()
        if not rows or rows[0] != "edge,order,port,direction,layer,x_um,y_um":
            raise ViewError(f"{DESIGN}_pins.csv: no header")
        table = [row.split(",") for row in rows[1:]]
        named = [row[2] for row in table]
        faults = []
        if len(named) != len(set(named)) or set(named) != ports:
            faults.append(f"rows {len(named)}, ports {len(ports)}, missing {short(ports - set(named)) or 'none'}")
        for row in table:
            if row[2] in pins and row[4] not in pins[row[2]][1]:
                faults.append(f"{row[2]} on {row[4]} in the table, {sorted(pins[row[2]][1])} in the abstract")
        result("pin table", faults, f"{len(table)} rows, one a port bit, layers as in the abstract")

        # timing views
        for mode in MODES:
            found = {}
            for corner in CORNERS:
                path = views / f"{DESIGN}_{mode}_{corner}.lib"
                library, lib_ports, figures = liberty_view(path)
                clock_to_output, tree, period = figures
                faults = []
                if library != f"{DESIGN}_{mode}_{corner}":
                    faults.append(f"library {library}")
                if lib_ports != ports:
                    faults.append(f"pins not in the netlist: {short(lib_ports - ports) or 'none'}, "
                                  f"ports without a pin: {short(ports - lib_ports) or 'none'}")
                if not clock_to_output or "clk_root" not in tree or "clk_root" not in period:
                    faults.append("no clock-to-output arc, or no clk_root tree delay or period")
                elif period["clk_root"] > period_ps:
                    faults.append(f"clk_root minimum period {period['clk_root']:.1f} ps")
                result(f"view {mode} {corner}", faults,
                       f"{len(lib_ports)} pins, {len(clock_to_output)} outputs with clock arcs")
                found[corner] = figures

            # Each corner must be faster than the one before it on every
            # output, clock tree and minimum period. A view written with the
            # slow corner loaded beside its own keeps the slow periods.
            faults = []
            for slower, faster in zip(CORNERS, CORNERS[1:]):
                for kind, index in (("clock-to-output", 0), ("clock tree", 1), ("minimum period", 2)):
                    slow, fast = found[slower][index], found[faster][index]
                    if set(slow) != set(fast):
                        faults.append(f"{kind} arcs differ between {slower} and {faster}")
                        continue
                    equal = [pin for pin in slow if not fast[pin] < slow[pin]]
                    if equal:
                        faults.append(f"{faster} not faster than {slower} on {kind} of {short(equal)}")
            worst = {corner: max(found[corner][0].values()) for corner in CORNERS}
            result(f"corner order {mode}", faults,
                   "worst clock-to-output " + ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in CORNERS)
                   + ", clk_root tree " + ", ".join(f"{corner} {found[corner][1]['clk_root']:.1f} ps"
                                                    for corner in CORNERS)
                   + ", clk_root minimum period " + ", ".join(f"{corner} {found[corner][2]['clk_root']:.1f} ps"
                                                            for corner in CORNERS))

        # constraints
        for mode in MODES:
            text = (views / f"{DESIGN}_{mode}.sdc").read_text()
            faults = []
            if not re.search(rf"create_clock -name clk_root -period {period_ps:.3f} ".replace(".", r"\."), text):
                faults.append(f"no clk_root at {period_ps:.3f} ps")
            if "set_driving_cell" not in text or "set_input_delay" not in text:
                faults.append("no drivers or no input budgets")
            result(f"constraints {mode}", faults, f"clk_root at {period_ps:.3f} ps, drivers and port budgets present")

        # copies of the final layout
        faults = [view for view, source in COPIES.items()
                  if digest(views / view) != digest(results / source)]
        result("copies", faults, ", ".join(sorted(COPIES)) + " equal to the final results")

    except (OSError, ViewError, KeyError, ValueError, IndexError) as error:
        failed += 1
        lines.append(f"FAIL read: {error}")

    lines.append(f"FAILED: {failed} of the checks" if failed else "PASSED: every check")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
