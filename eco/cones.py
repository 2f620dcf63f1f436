#!/usr/bin/env python3
"""Find the registers that a functional change reaches, and write their new fan-in cones.

Usage: cones.py --old OLD.v --new NEW.v --top NAME --report FILE --patch FILE.tcl
                [--patterns N] [--seed N] LIBERTY...

OLD.v and NEW.v are flat netlists of the same design before and after the
change, synthesized with registers kept under their names. Every endpoint
(register and macro input pin, output port) of NEW.v is simulated on random
values at the leaves (register and macro outputs, input ports) and compared
with the same endpoint in OLD.v. The cones of endpoints that differ, or that
OLD.v lacks, are written as Tcl lists for the layout's ECO stage.
"""

import argparse
import gzip
import pathlib
import random
import re
import sys

FAIL = 1

# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[().,;\[\]:{}=]")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # instance -> (master, {pin: net})
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
        if not module:
            raise ValueError(f"{path}: no module {top}")
        body = module.group(1)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "inout") or statement.startswith("("):
                continue
            elif re.match(r"^[A-Za-z_]\w*\s+\\?\S+\s*\(", statement):
                self.instance(statement)
            elif words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                raise ValueError(f"{path}: unread statement: {statement[:80]}")

    def declare(self, direction, rest):
        match = re.match(r"^(?:\[(\d+):(\d+)\]\s*)?(.+)$", rest.strip(), re.S)
        names = [unescape(name) for name in match.group(3).split(",")]
        bits = []
        for name in names:
            if match.group(1) is None:
                bits.append(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        (self.inputs if direction == "input" else self.outputs).extend(bits)

    def instance(self, statement):
        head, pins = statement.split("(", 1)
        master, name = head.split(None, 1)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+)|[^()\s]+(?:\s*\[\d+\])?)?\s*\)", pins):
            if not net:
                continue
            if net.startswith("{"):
                # A bus pin joined to a concatenation, most significant bit first
                bits = [bit for bit in re.findall(r"\\\S+|[^\s,{}]+(?:\s*\[\d+\])?", net[1:-1])]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            else:
                connections[pin] = net_name(net)
        self.cells[unescape(name)] = (master, connections)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


# cell functions from Liberty

class Directions(dict):
    def get(self, pin, default=None):
        if pin in self:
            return self[pin]
        return super().get(pin.split("[")[0], default)


class Library:
    def __init__(self, paths):
        self.functions = {}      # master -> {output: expression}
        self.directions = {}     # master -> {pin: direction}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match:
                cell = match.group(1)
                cell_depth = depth
                self.functions.setdefault(cell, {})
                self.directions.setdefault(cell, Directions())
            elif cell and re.match(r"(ff|latch|memory|ff_bank|statetable)\s*\(", stripped):
                self.sequential.add(cell)
            else:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if cell and match:
                    pin = match.group(1)
                    pin_depth = depth
                elif cell and pin:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        self.directions[cell][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                    if match:
                        self.functions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def compile_function(expression):
    """Liberty function to a Python expression over bit vectors (names in a dict v)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'&|^+*()]|\s+|1|0", expression)
    out = []
    for token in tokens:
        if token.isspace():
            out.append(" ")
        elif token == "!":
            out.append("~")
        elif token == "'":
            raise ValueError(f"postfix complement in {expression}")
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "1":
            out.append("M")
        elif token == "0":
            out.append("0")
        else:
            out.append(f"v['{token}']")
    # Adjacent operands are an AND in Liberty.
    text = "".join(out)
    text = re.sub(r"(\]|\))\s+(?=(v\[|\(|~))", r"\1 & ", text)
    return compile(text, expression, "eval")


# simulation

def constant(net, mask):
    match = re.fullmatch(r"1'b([01])", net)
    if match:
        return mask if match.group(1) == "1" else 0
    return None


class Model:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}         # net -> (instance, pin)
        self.leaves = set()
        for name, (master, pins) in netlist.cells.items():
            if master not in library.directions:
                raise ValueError(f"cell {master} ({name}) is in no Liberty file")
            directions = library.directions[master]
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
        self.order = self.topological()

    def is_leaf_cell(self, master):
        return master in self.library.sequential or not self.library.functions[master]

    def topological(self):
        order = []
        state = {}
        cells = self.netlist.cells
        for start in cells:
            if state.get(start) or self.is_leaf_cell(cells[start][0]):
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = cells[name]
                directions = self.library.directions[master]
                for pin, net in pins.items():
                    if directions.get(pin) != "input" or net not in self.driver:
                        continue
                    source = self.driver[net][0]
                    if self.is_leaf_cell(cells[source][0]):
                        continue
                    if state.get(source) == 1:
                        raise ValueError(f"combinational loop through {source}")
                    if not state.get(source):
                        stack.append((source, False))
        return order

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.netlist.cells.items():
            if not self.is_leaf_cell(master):
                continue
            for pin, net in pins.items():
                if self.library.directions[master].get(pin) == "input" and pin not in ("CLK", "CE", "CLKB"):
                    points[f"{name}/{pin}"] = net
        for port in self.netlist.outputs:
            points[port] = port
        return points

    def simulate(self, leaf_values, width):
        mask = (1 << width) - 1
        values = {}
        cells = self.netlist.cells

        def value_of(net):
            fixed = constant(net, mask)
            if fixed is not None:
                return fixed
            if net in values:
                return values[net]
            if net in self.driver:
                name, pin = self.driver[net]
                key = f"{name}/{pin}"
            else:
                key = net
            if key not in leaf_values:
                leaf_values[key] = random_bits(key, width)
            values[net] = leaf_values[key]
            return values[net]

        compiled = {}
        for name in self.order:
            master, pins = cells[name]
            directions = self.library.directions[master]
            inputs = {pin: value_of(net) for pin, net in pins.items() if directions.get(pin) == "input"}
            for pin, net in pins.items():
                if directions.get(pin) != "output":
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.library.functions[master][pin])
                values[net] = eval(compiled[key], {"M": mask}, {"v": inputs}) & mask
        return value_of, values


def symbolic(model, net, leaves, memo):
    """z3 expression of a net over the leaves, named as in the simulation."""
    import z3
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        fixed = constant(current, 1)
        if fixed is not None:
            memo[current] = z3.BitVecVal(fixed, 1)
            stack.pop()
            continue
        if current in model.driver:
            name, pin = model.driver[current]
            key = f"{name}/{pin}"
        else:
            name, key = None, current
        master = model.netlist.cells[name][0] if name else None
        if name is None or model.is_leaf_cell(master):
            if key not in leaves:
                leaves[key] = z3.BitVec(key, 1)
            memo[current] = leaves[key]
            stack.pop()
            continue
        pins = model.netlist.cells[name][1]
        directions = model.library.directions[master]
        sources = [source for source_pin, source in pins.items() if directions.get(source_pin) == "input"]
        waiting = [source for source in sources if source not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()
        inputs = {source_pin: memo[source] for source_pin, source in pins.items()
                  if directions.get(source_pin) == "input"}
        for output_pin, output in pins.items():
            if directions.get(output_pin) == "output":
                code = compile_function(model.library.functions[master][output_pin])
                memo[output] = eval(code, {"M": z3.BitVecVal(1, 1)}, {"v": inputs})
    return memo[net]


def differs(old, new, old_net, new_net, seconds):
    """True when some leaf values tell the two cones apart, None when undecided."""
    import z3
    leaves = {}
    solver = z3.Solver()
    solver.set("timeout", int(seconds * 1000))
    solver.add(symbolic(old, old_net, leaves, {}) != symbolic(new, new_net, leaves, {}))
    result = solver.check()
    if result == z3.sat:
        return True
    if result == z3.unsat:
        return False
    return None


SEED = 1


def random_bits(key, width):
    # Each leaf gets its own stream, biased towards 0 or 1 in part of the
    # patterns, so that wide decodes and rare enables are reached.
    generator = random.Random(f"{SEED}:{key}")
    bits = generator.getrandbits(width)
    quarter = width // 4
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    bits = (bits & ~((1 << (2 * quarter)) - 1)) | low | (high << quarter)
    return bits


# cone of an endpoint in the new netlist

def generated(name):
    return re.search(r"(^|/)_\d+_$", name) is not None


def cone(model, net, cells, kept=frozenset()):
    """Cells of the cone, which ends at registers, macros, ports and at cells
    that the RTL instantiates by name (kept)."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current not in model.driver:
            continue
        seen.add(current)
        name, _ = model.driver[current]
        master, pins = model.netlist.cells[name]
        if model.is_leaf_cell(master) or name in kept:
            continue
        cells.add(name)
        for pin, source in pins.items():
            if model.library.directions[master].get(pin) == "input":
                stack.append(source)


def tcl_word(text):
    return "{" + text + "}"


def main():
    global SEED
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove", action="append", default=[],
                        help="instance prefix whose endpoints that simulate equal are also proved equal")
    parser.add_argument("--prove-seconds", type=float, default=60.0)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    SEED = arguments.seed

    library = Library(arguments.liberty)
    old = Model(Netlist(arguments.old, arguments.top), library)
    new = Model(Netlist(arguments.new, arguments.top), library)
    if old.netlist.inputs != new.netlist.inputs or old.netlist.outputs != new.netlist.outputs:
        print("cones.py: the ports differ between the netlists", file=sys.stderr)
        return FAIL

    width = arguments.patterns
    leaves = {}
    old_value, _ = old.simulate(leaves, width)
    new_value, _ = new.simulate(leaves, width)

    old_points = old.endpoints()
    new_points = new.endpoints()
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    changed = sorted(point for point in set(new_points) & set(old_points)
                     if old_value(old_points[point]) != new_value(new_points[point]))

    # Random values rarely reach a wide decode, so endpoints in the units
    # whose logic changed are also compared by proof. An undecided proof
    # stops the stage rather than let a changed cone stay as it was.
    proved = []
    undecided = []
    for point in sorted(set(new_points) & set(old_points)):
        if point in changed or not any(point.startswith(prefix) for prefix in arguments.prove):
            continue
        verdict = differs(old, new, old_points[point], new_points[point], arguments.prove_seconds)
        if verdict is None:
            undecided.append(point)
        elif verdict:
            changed.append(point)
        else:
            proved.append(point)
    changed.sort()

    new_registers = sorted({point.rsplit("/", 1)[0] for point in added if "/" in point})
    targets = changed + added
    kept = {name for name in new.netlist.cells
            if not generated(name) and name in old.netlist.cells
            and old.netlist.cells[name][0] == new.netlist.cells[name][0]}
    cells = set()
    for point in targets:
        cone(new, new_points[point], cells, kept)

    with open(arguments.report, "w") as report:
        report.write(f"patterns: {width}\n")
        report.write(f"endpoints: {len(old_points)} before, {len(new_points)} after\n")
        report.write(f"removed endpoints: {len(removed)}\n")
        for point in removed:
            report.write(f"  {point}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  {name} {new.netlist.cells[name][0]}\n")
        report.write(f"proved unchanged: {len(proved)} in {', '.join(arguments.prove) or 'no unit'}\n")
        report.write(f"undecided: {len(undecided)}\n")
        for point in undecided:
            report.write(f"  {point}\n")
        report.write(f"changed endpoints: {len(changed)}\n")
        for point in changed:
            report.write(f"  {point}\n")
        report.write(f"cone cells: {len(cells)}\n")

    if removed:
        print("cones.py: endpoints removed by the change, which the ECO stage does not handle", file=sys.stderr)
        return FAIL
    if undecided:
        print(f"cones.py: {len(undecided)} endpoints undecided, see {arguments.report}", file=sys.stderr)
        return FAIL

    # Leaves of the cones are named by the cell and pin that drive them, or
    # by port, since net names differ between the netlists.
    def reference(net):
        fixed = constant(net, 1)
        if fixed is not None:
            return f"const {fixed}"
        if net not in new.driver:
            if net in new.netlist.inputs:
                return f"port {tcl_word(net)}"
            raise ValueError(f"net {net} has no driver")
        name, pin = new.driver[net]
        if name in cells:
            return f"net {tcl_word(net)}"
        return f"pin {tcl_word(name)} {pin}"

    with open(arguments.patch, "w") as patch:
        patch.write("# Generated by eco/cones.py from the netlists before and after the change.\n")
        patch.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.netlist.cells[name]
            patch.write(f"  {{{tcl_word(name)} {master}}}\n")
        patch.write("}\n")
        patch.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.netlist.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                direction = library.directions[master].get(pin)
                if direction == "output":
                    connections.append(f"{{{pin} net {tcl_word(net)}}}")
                else:
                    connections.append(f"{{{pin} {reference(net)}}}")
            patch.write(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        patch.write("}\n")
        patch.write("set eco_endpoints {\n")
        for point in targets:
            name, pin = point.rsplit("/", 1) if "/" in point and point not in new.netlist.outputs else (point, "")
            net = new_points[point]
            patch.write(f"  {{{tcl_word(name)} {tcl_word(pin)} {reference(net)}}}\n")
        patch.write("}\n")
        patch.write("set eco_register_pins {\n")
        for name in new_registers:
            master, pins = new.netlist.cells[name]
            for pin, net in sorted(pins.items()):
                if library.directions[master].get(pin) == "output":
                    patch.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        patch.write("}\n")
    print(f"cones.py: {len(changed)} changed endpoints, {len(new_registers)} new registers, {len(cells)} cone cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
