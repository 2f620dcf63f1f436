#!/usr/bin/env python3
"""Write the chip-level wrapper of vicosa_cbr from the pin list of a timing view.

Usage: make_wrapper.py MODE VIEW.lib WRAPPER.v

The block is instanced once as u_block. Every data input of a port group is
driven by a launching register and every data output of a group is taken by
a capturing register. The clocks, resets and test controls come straight
from chip ports. The outside registers of each group hang from a clock
buffer of their own, fed in MODE from the clock that the group's budget
names, through the neighbours' dividers for clk_d2 and clk_d4.
"""

import re
import sys

DESIGN = "vicosa_cbr"
TOP = "vicosa_cbr_chip"

FLOP = "DFFHQNx1_ASAP7_75t_L"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_L"

# pins wired to a chip port of the same name; in func hresetn is an AHB
# input, released by the fabric on an hclk edge
CLOCKS = ("clk_root", "hclk", "scan_clk")
DIRECT = {"func": ("rst_n", "scan_en", "scan_mode"),
          "shift": ("rst_n", "hresetn", "scan_en", "scan_mode")}

# port groups, first match wins; chip/port_groups.tcl keeps the same names
GROUPS = (
    ("ingress", "input", r"ch[01]_.*"),
    ("eg_ready", "input", r"eg_ready"),
    ("egress", "output", r"eg_.*"),
    ("div_sync", "input", r"div_sync"),
    ("ahb_in", "input", r"ahb_.*|hresetn"),
    ("ahb_out", "output", r"ahb_.*"),
    ("scan_in", "input", r"scan_in\[\d+\]"),
    ("scan_out", "output", r"scan_out\[\d+\]"),
)

# source of each group's clock buffer
SOURCES = {
    "func": {"ingress": "clk_d2_divided", "eg_ready": "clk_d4_divided", "egress": "clk_d4_divided",
             "div_sync": "clk_root", "ahb_in": "hclk", "ahb_out": "hclk",
             "scan_in": "scan_clk", "scan_out": "scan_clk"},
    "shift": {group: "scan_clk" for group, _, _ in GROUPS},
}


def liberty_pins(text):
    """(name, direction) of every pin bit of the view's cell"""
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % DESIGN, text)
    if not cell:
        raise SystemExit(f"make_wrapper: no cell {DESIGN} in the view")
    pins = []
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)',
                             text[cell.end():]):
        pins.append((match.group(1), match.group(2)))
    if not pins:
        raise SystemExit("make_wrapper: the view has no pins")
    return pins


def group_of(name, direction):
    for group, group_direction, pattern in GROUPS:
        if direction == group_direction and re.fullmatch(pattern, name):
            return group
    return None


def flat(name):
    return re.sub(r"\W", "_", name).strip("_")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in SOURCES:
        raise SystemExit(__doc__)
    mode = sys.argv[1]
    with open(sys.argv[2]) as view:
        pins = liberty_pins(view.read())

    connections = {}
    cells = []
    used_groups = set()
    for name, direction in pins:
        if name in CLOCKS or name in DIRECT[mode]:
            connections[name] = name
            continue
        group = group_of(name, direction)
        if group is None:
            raise SystemExit(f"make_wrapper: {direction} {name} is in no port group")
        used_groups.add(group)
        bit = flat(name)
        connections[name] = f"{bit}_pin"
        if direction == "input":
            cells.append(f"  {FLOP} u_launch_{bit} (.CLK({group}_clock), .D(neighbour_data), .QN({bit}_pin));")
        else:
            cells.append(f"  {FLOP} u_capture_{bit} (.CLK({group}_clock), .D({bit}_pin), .QN());")

    missing = [name for name in CLOCKS + DIRECT[mode] if name not in connections]
    if missing:
        raise SystemExit(f"make_wrapper: the view lacks {' '.join(missing)}")

    groups = [group for group, _, _ in GROUPS if group in used_groups]
    ports = list(CLOCKS) + list(DIRECT[mode]) + ["neighbour_data"]
    lines = [f"// {TOP}: {DESIGN} between registers of its neighbours, {mode} mode, written by chip/make_wrapper.py",
             f"module {TOP} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in ports]
    wires = sorted({net for net in connections.values() if net not in ports}
                   | {f"{group}_clock" for group in groups} | {"clk_d2_divided", "clk_d4_divided"})
    lines += [f"  wire {wire};" for wire in wires]
    lines.append("")

    lines.append("  // neighbours' dividers and the clocks of the outside registers")
    lines.append(f"  {FLOP} u_divider_d2 (.CLK(clk_root), .D(clk_d2_divided), .QN(clk_d2_divided));")
    lines.append(f"  {FLOP} u_divider_d4 (.CLK(clk_d2_divided), .D(clk_d4_divided), .QN(clk_d4_divided));")
    for group in groups:
        lines.append(f"  {CLOCK_BUFFER} u_clock_{group} (.A({SOURCES[mode][group]}), .Y({group}_clock));")
    lines.append("")

    lines.append("  // outside registers")
    lines += cells
    lines.append("")

    pin_list = ",\n    ".join(f".{name}({net})" for name, net in bus_connections(pins, connections))
    lines.append(f"  {DESIGN} u_block (\n    {pin_list});")
    lines.append("endmodule")

    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")


def bus_connections(pins, connections):
    """Block pins as Verilog connections, with a bus joined from its bits"""
    buses = {}
    order = []
    for name, _ in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if base not in buses:
            buses[base] = []
            order.append(base)
        buses[base].append((int(match.group(2)) if match else None, connections[name]))
    for base in order:
        bits = buses[base]
        if bits[0][0] is None:
            yield base, bits[0][1]
            continue
        bits.sort(key=lambda bit: -bit[0])
        indices = [index for index, _ in bits]
        if indices != list(range(indices[0], -1, -1)):
            raise SystemExit(f"make_wrapper: bus {base} has gaps")
        yield base, "{" + ", ".join(net for _, net in bits) + "}"


if __name__ == "__main__":
    main()
