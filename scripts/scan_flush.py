#!/usr/bin/env python3
"""Scan shift simulation through every chain of a routed netlist."""

import argparse
import hashlib
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time

PASS, FAIL, BROKEN = 0, 1, 2

TOKEN = re.compile(r"""
    (\\\S+)
  | (//[^\n]*|/\*.*?\*/)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (\S)
""", re.VERBOSE | re.DOTALL)

# sequential models
# The kit's models build registers from UDPs that update in the active
# region, so in a zero-delay netlist a flop on a short clock branch changes
# before a flop on a longer branch has sampled it. These models use
# nonblocking updates, which every flop samples before any of them changes.
SEQUENTIAL = [
    (r"SDFHx\d+", "QN", "SI", "flop",
     "module {name} (output reg QN, input D, SE, SI, CLK);\n"
     "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n"),
    (r"SDFLx\d+", "QN", "SI", "flop",
     "module {name} (output reg QN, input D, SE, SI, CLK);\n"
     "  always @(negedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n"),
    (r"DFFHQNx\d+", "QN", None, None,
     "module {name} (output reg QN, input D, CLK);\n"
     "  always @(posedge CLK) QN <= ~D;\nendmodule\n"),
    (r"DFFLQNx\d+", "QN", None, None,
     "module {name} (output reg QN, input D, CLK);\n"
     "  always @(negedge CLK) QN <= ~D;\nendmodule\n"),
    (r"DFFASRHQNx\d+", "QN", None, None,
     "module {name} (output reg QN, input D, RESETN, SETN, CLK);\n"
     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n"
     "    else if (!RESETN) QN <= 1'b1;\n"
     "    else QN <= ~D;\nendmodule\n"),
    (r"DLLx\d+", "Q", "D", "latch",
     "module {name} (output reg Q, input D, CLK);\n"
     "  always @(CLK or D) if (!CLK) Q <= D;\nendmodule\n"),
    (r"DHLx\d+", "Q", "D", "latch",
     "module {name} (output reg Q, input D, CLK);\n"
     "  always @(CLK or D) if (CLK) Q <= D;\nendmodule\n"),
    (r"ICGx\w+", "GCLK", None, None,
     "module {name} (output GCLK, input ENA, SE, CLK);\n"
     "  reg enable;\n"
     "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n"
     "  assign GCLK = CLK & enable;\nendmodule\n"),
]

VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# kit and macro models

class Library:
    def __init__(self, kit_dir, model_dirs):
        self.pins = {}
        self.roles = {}
        self.kit_text = {}
        self.function = {}
        for path in sorted(pathlib.Path(kit_dir).glob("asap7sc7p5t_*.v")):
            text = path.read_text()
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.DOTALL):
                name, body = match.group(1), match.group(3)
                if name in self.pins:
                    continue
                self.pins[name] = self._pin_directions(body)
                self.kit_text[name] = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.DOTALL)
                self.function[name] = self._function(body, self.pins[name])
        self.macro_files = {}
        for folder in model_dirs:
            for path in sorted(pathlib.Path(folder).glob("*.*v")):
                text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
                for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.DOTALL):
                    self.pins[match.group(1)] = self._ansi_directions(match.group(2))
                    self.macro_files[match.group(1)] = path

    @staticmethod
    def _pin_directions(body):
        pins = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            for name in re.sub(r"\[[^\]]*\]", "", names).split(","):
                if name.strip():
                    pins[name.strip()] = direction
        return pins

    @staticmethod
    def _ansi_directions(header):
        pins = {}
        direction = None
        for item in header.split(","):
            words = re.sub(r"\[[^\]]*\]", " ", item).split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            if words and direction:
                pins[words[-1]] = direction
        return pins

    @staticmethod
    def _function(body, pins):
        # A one-input cell whose whole function is one buf or not gate is a
        # buffer or inverter that a scan path may pass through.
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = body.split("specify")[0].split("// Timing")[0]
        gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", function, re.MULTILINE)
        if len(gates) == 1 and gates[0][1:] == (outputs[0], inputs[0]) and gates[0][0] in ("buf", "not"):
            return {"buf": "buffer", "not": "inverter"}[gates[0][0]], inputs[0], outputs[0]
        return None

    def base(self, cell):
        match = VT_SUFFIX.match(cell)
        if match and match.group(1) + "_ASAP7_75t_R" in self.pins:
            return match.group(1) + "_ASAP7_75t_R"
        return cell

    def sequential(self, cell):
        match = VT_SUFFIX.match(cell)
        if not match:
            return None
        for pattern, output, scan_input, role, text in SEQUENTIAL:
            if re.fullmatch(pattern, match.group(1)):
                return output, scan_input, role, text
        return None

    def directions(self, cell):
        return self.pins.get(self.base(cell))

    def role(self, cell):
        if cell not in self.roles:
            sequential = self.sequential(cell)
            if sequential:
                output, scan_input, role, _ = sequential
                self.roles[cell] = (role, scan_input, output) if role else None
            else:
                self.roles[cell] = self.function.get(self.base(cell))
        return self.roles[cell]

    def write_models(self, cells, path):
        lines = ["// generated by scripts/scan_flush.py from the kit's cell models", "`timescale 1ns/10ps", ""]
        missing = []
        for cell in sorted(cells):
            if cell in self.macro_files:
                continue
            sequential = self.sequential(cell)
            base = self.base(cell)
            if sequential:
                lines.append(sequential[3].format(name=cell))
            elif base in self.kit_text and "altos_" not in self.kit_text[base]:
                lines.append(re.sub(r"\bmodule\s+" + re.escape(base) + r"\b", "module " + cell, self.kit_text[base], count=1) + "\n")
            else:
                missing.append(cell)
        if missing:
            raise NetlistError("no simulation model for " + ", ".join(missing))
        path.write_text("\n".join(lines))
        return sorted({self.macro_files[cell] for cell in cells if cell in self.macro_files})


# netlist

class Netlist:
    def __init__(self, path, library):
        self.path = pathlib.Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.connections = {}
        self.spans = {}
        self._parse()
        self._connect(library)

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            if match.group(2):
                continue
            yield match.group(0), match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        modules = [index for index, token in enumerate(tokens) if token[0] == "module"]
        if len(modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(modules)}")
        position = modules[0] + 1
        self.top = tokens[position][0]
        while tokens[position][0] != ";":
            position += 1
        position += 1
        while tokens[position][0] != "endmodule":
            end = position
            while tokens[end][0] != ";":
                end += 1
            statement = tokens[position:end]
            keyword = statement[0][0]
            if keyword in ("input", "output", "inout", "wire"):
                self._declaration(statement)
            elif keyword == "assign":
                raise NetlistError(f"assign statements are not handled (offset {statement[0][1]})")
            else:
                self._instance(statement)
            position = end + 1

    def _declaration(self, statement):
        words = [token[0] for token in statement]
        width = None
        if len(words) > 5 and words[1] == "[":
            width = (int(words[2]), int(words[4]))
            words = words[:1] + words[6:]
        for name in words[1:]:
            if name == ",":
                continue
            if width:
                self.buses[name] = width
            if words[0] != "wire":
                self.ports[name] = words[0]

    def _bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            bits, item = [], []
            for word in words[1:-1]:
                if word == ",":
                    bits += self._expression(item)
                    item = []
                else:
                    item.append(word)
            return bits + self._expression(item)
        if "'" in words[0] or words[0].isdigit():
            return [None]
        if len(words) == 4 and words[1] == "[":
            return [f"{words[0]}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{words[0]}[{index}]" for index in range(msb, lsb + step, step)]
        if len(words) == 1:
            return self._bits(words[0])
        raise NetlistError("cannot read connection " + " ".join(words))

    def _instance(self, statement):
        cell, name = statement[0][0], statement[1][0]
        if name == "#":
            raise NetlistError(f"parameters on instance of {cell} are not handled")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index][0] == ",":
                index += 1
                continue
            if statement[index][0] != ".":
                raise NetlistError(f"instance {name}: only named connections are handled")
            pin = statement[index + 1][0]
            depth, start = 0, index + 2
            end = start
            while True:
                word = statement[end][0]
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = self._expression([token[0] for token in statement[start + 1:end]])
            self.spans[(name, pin)] = (statement[start + 1][1] if end > start + 1 else statement[end][1], statement[end][1])
            index = end + 1
        self.cells[name] = cell
        self.connections[name] = pins

    def _connect(self, library):
        self.driver = {}
        self.loads = {}
        unknown = set()
        for name, direction in self.ports.items():
            for bit in self._bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", name)
        for instance, cell in self.cells.items():
            directions = library.directions(cell)
            if directions is None:
                unknown.add(cell)
                continue
            for pin, bits in self.connections[instance].items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"instance {instance}: {cell} has no pin {pin}")
                for bit in bits:
                    if bit is None:
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))
        if unknown:
            raise NetlistError("no pin list for " + ", ".join(sorted(unknown)))
        self.outputs = {bit for name, direction in self.ports.items() if direction == "output" for bit in self._bits(name)}

    def width(self, port):
        if port not in self.ports:
            raise NetlistError(f"no port {port}")
        msb, lsb = self.buses.get(port, (0, 0))
        return abs(msb - lsb) + 1

    def net(self, instance, pin):
        bits = self.connections[instance].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def replace(self, edits, path):
        text = self.text
        for (instance, pin), value in sorted(edits.items(), key=lambda item: -self.spans[item[0]][0]):
            start, end = self.spans[(instance, pin)]
            text = text[:start] + value + text[end:]
        path.write_text(text)


# chain trace

class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.flops = 0
        self.lockups = 0
        self.parity = 0
        self.error = None
        self.delay = None
        self.observed_parity = None
        self.compared = 0
        self.mismatches = 0
        self.first_mismatch = None

    @property
    def traced(self):
        return self.error is None

    @property
    def simulated(self):
        return self.delay is not None and self.compared > 0 and self.mismatches == 0

    @property
    def passed(self):
        return (self.traced and self.simulated and self.delay == self.flops and self.observed_parity == self.parity
                and self.compared >= self.flops)


def sinks(netlist, library, net, scan_out):
    found = []
    pending, seen = [(net, 0)], set()
    while pending:
        bit, parity = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.outputs and bit.startswith(scan_out + "["):
            found.append(("port", bit, parity))
        for instance, pin in netlist.loads.get(bit, []):
            role = library.role(netlist.cells[instance])
            if not role or pin != role[1]:
                continue
            if role[0] in ("buffer", "inverter"):
                output = netlist.net(instance, role[2])
                if output:
                    pending.append((output, parity ^ (role[0] == "inverter")))
            else:
                found.append((role[0], instance, parity))
    return found


def trace(netlist, library, scan_in, scan_out, count):
    chains, owner = [], {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net, last = f"{scan_in}[{index}]", f"{scan_in}[{index}]"
        while True:
            found = sinks(netlist, library, net, scan_out)
            if not found:
                chain.error = f"break after {last}: no scan input on its fan-out"
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:3])
                chain.error = f"branch after {last} into {names}"
                break
            role, target, parity = found[0]
            chain.parity ^= parity
            if role == "port":
                if target != f"{scan_out}[{index}]":
                    chain.error = f"ends on {target}"
                break
            if target in owner:
                where = "itself" if owner[target] == index else f"chain {owner[target]}"
                chain.error = f"loop at {target}, already on {where}"
                break
            owner[target] = index
            chain.cells.append(target)
            output_pin = library.role(netlist.cells[target])[2]
            if role == "flop":
                chain.flops += 1
                chain.parity ^= output_pin == "QN"
            else:
                chain.lockups += 1
            net, last = netlist.net(target, output_pin), target
            if net is None:
                chain.error = f"break at {target}: output not connected"
                break
    scan_cells = [name for name, cell in netlist.cells.items() if (library.role(cell) or ("",))[0] == "flop"]
    unchained = [name for name in scan_cells if name not in owner]
    return chains, scan_cells, unchained


def orphan(netlist, library, start, scan_out):
    path, cell = [], start
    while cell not in path:
        path.append(cell)
        net = netlist.net(cell, library.role(netlist.cells[cell])[2])
        found = sinks(netlist, library, net, scan_out) if net else []
        if len(found) != 1:
            return f"{start} starts a path of {len(path)} cells that ends without a single scan input"
        if found[0][0] == "port":
            return f"{start} starts a path of {len(path)} cells to {found[0][1]} that no scan input reaches"
        cell = found[0][1]
    return f"{start} is on a loop of {len(path) - path.index(cell)} cells"


# stimulus and harness

# The marker is a run of zeros, a run of ones and the chain's own random
# bits after them, so one chain's marker never shows on another chain.
MARKER_START, MARKER_RUN, MARKER_LENGTH = 16, 48, 160


def stimulus(count, cycles, seed):
    streams = []
    for index in range(count):
        generator = random.Random(seed * 1000 + index)
        bits = [generator.getrandbits(1) for _ in range(cycles)]
        bits[MARKER_START:MARKER_START + 2 * MARKER_RUN] = [0] * MARKER_RUN + [1] * MARKER_RUN
        streams.append(bits)
    return streams


def write_harness(path, netlist, scan_in, scan_out, clock, holds, period, cycles):
    connections = []
    for name, direction in sorted(netlist.ports.items()):
        if name == clock:
            connections.append(f".{name}({clock})")
        elif name == scan_in:
            connections.append(f".{name}(scan_data_in)")
        elif name == scan_out:
            connections.append(f".{name}(scan_data_out)")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in holds:
            connections.append(f".{name}({netlist.width(name)}'d{holds[name]})")
        else:
            connections.append(f".{name}('0)")
    width = netlist.width(scan_in)
    joined = ",\n    ".join(connections)
    path.write_text(f"""// generated by scripts/scan_flush.py from the netlist's port list
`timescale 1ns/10ps

module scan_flush_tb;
  localparam real Period = {period};
  localparam int MaxCycles = {cycles};

  logic {clock} = 1'b0;
  logic [{width - 1}:0] scan_data_in = '0;
  wire [{width - 1}:0] scan_data_out;
  logic [{width - 1}:0] pattern [MaxCycles];
  string stimulus_file, observed_file;
  int cycles, observed;

  {netlist.top} dut (
    {joined}
  );

  // Each bit is applied while the clock is low and scan_out is sampled just
  // before the rising edge, so a chain of N flops shows its input N samples
  // later.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles)
      $fatal(1, "scan_flush_tb: needs +stimulus, +observed and +cycles up to %0d", MaxCycles);
    $readmemh(stimulus_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    #(Period);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_data_in = pattern[cycle];
      #(Period * 0.4);
      $fwrite(observed, "%h\\n", scan_data_out);
      #(Period * 0.1) {clock} = 1'b1;
      #(Period * 0.5) {clock} = 1'b0;
    end
    $fclose(observed);
    $display("scan_flush_tb: %0d shift cycles done", cycles);
    $finish;
  end
endmodule
""")


# simulator

def run(command, log, timeout):
    # The simulator build runs make and the compiler below it, so a time-out
    # ends the whole process group that was started here.
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def compare(chain, streams, observed, cycles):
    sent = streams[chain.index]
    seen = [(word >> chain.index) & 1 for word in observed]
    marker = sent[MARKER_START:MARKER_START + MARKER_LENGTH]
    inverse = [1 - bit for bit in marker]
    for start in range(cycles - MARKER_LENGTH + 1):
        window = seen[start:start + MARKER_LENGTH]
        if window == marker or window == inverse:
            chain.delay = start - MARKER_START
            chain.observed_parity = int(window == inverse)
            break
    if chain.delay is None or chain.delay < 0:
        chain.delay = None
        return
    for cycle in range(chain.delay, cycles):
        chain.compared += 1
        if seen[cycle] != sent[cycle - chain.delay] ^ chain.observed_parity:
            chain.mismatches += 1
            if chain.first_mismatch is None:
                chain.first_mismatch = cycle


# check

def check(arguments, netlist_path, report_path, work):
    started = time.monotonic()
    lines = []

    def emit(text=""):
        lines.append(text)
        print(text, flush=True)

    def finish(status, chains=()):
        report_path.parent.mkdir(parents=True, exist_ok=True)
        report_path.write_text("\n".join(lines) + "\n")
        return status, chains

    # A copy is read by both the trace and the simulator, so that a netlist
    # rewritten during the run cannot give them different designs.
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "netlist.v"
    if not pathlib.Path(netlist_path).is_file():
        emit(f"FAIL: no netlist {netlist_path}")
        return finish(BROKEN)
    if pathlib.Path(netlist_path).resolve() != copy.resolve():
        shutil.copyfile(netlist_path, copy)
    digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:16]
    emit(f"Scan flush of {netlist_path} (sha256 {digest})")
    library = Library(arguments.kit, arguments.models)
    try:
        netlist = Netlist(copy, library)
        count = netlist.width(arguments.scan_in)
        if netlist.width(arguments.scan_out) != count:
            raise NetlistError(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
        chains, scan_cells, unchained = trace(netlist, library, arguments.scan_in, arguments.scan_out, count)
        emit(f"top {netlist.top}, {len(netlist.cells)} instances, {len(scan_cells)} scan flops, {count} chains")
        holds = dict(item.split("=", 1) for item in arguments.hold)
        for name in list(holds) + [arguments.clock]:
            netlist.width(name)
    except NetlistError as error:
        emit(f"FAIL: netlist not read: {error}")
        return finish(BROKEN)

    # harness, models and stimulus
    longest = max([chain.flops for chain in chains if chain.traced] or [-(-len(scan_cells) // count)])
    cycles = 2 * longest + MARKER_START + MARKER_LENGTH + arguments.margin
    streams = stimulus(count, cycles, arguments.seed)
    digits = -(-count // 4)
    (work / "stimulus.hex").write_text("".join(
        f"{sum(streams[index][cycle] << index for index in range(count)):0{digits}x}\n" for cycle in range(cycles)))
    write_harness(work / "scan_flush_tb.sv", netlist, arguments.scan_in, arguments.scan_out, arguments.clock,
                  holds, arguments.period, cycles)
    try:
        macro_files = library.write_models(set(netlist.cells.values()), work / "cells.v")
    except NetlistError as error:
        emit(f"FAIL: {error}")
        return finish(BROKEN)

    # build
    shutil.rmtree(work / "obj", ignore_errors=True)
    command = arguments.verilator.split() + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/10ps",
        "--x-assign", "unique", "--x-initial", "unique", "-j", str(arguments.threads),
        "--top-module", "scan_flush_tb", "--Mdir", str(work / "obj"), "-o", "scan_flush_sim",
        str(work / "cells.v")] + [str(path) for path in macro_files] + [
        str(copy), str(work / "scan_flush_tb.sv")]
    status, build_time = run(command, work / "build.log", arguments.build_timeout)
    if status != 0:
        reason = "timed out" if status is None else f"exited {status}"
        emit(f"FAIL: simulator build {reason} after {build_time:.0f} s, see {work / 'build.log'}")
        return finish(BROKEN)

    # shift
    observed_file = work / "observed.hex"
    observed_file.unlink(missing_ok=True)
    command = [str(work / "obj" / "scan_flush_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
               f"+stimulus={work / 'stimulus.hex'}", f"+observed={observed_file}", f"+cycles={cycles}"]
    status, run_time = run(command, work / "run.log", arguments.run_timeout)
    observed = []
    if observed_file.is_file():
        observed = [int(line, 16) for line in observed_file.read_text().split()]
    if status != 0 or len(observed) != cycles:
        reason = "timed out" if status is None else f"exited {status}"
        emit(f"FAIL: simulation {reason} after {run_time:.0f} s with {len(observed)} of {cycles} samples, "
             f"see {work / 'run.log'}")
        return finish(BROKEN)
    for chain in chains:
        compare(chain, streams, observed, cycles)

    # results
    flow = read_flow_report(arguments.flow_report)
    emit(f"shift: {cycles} cycles of {arguments.period:g} ns, seed {arguments.seed}, "
         f"build {build_time:.0f} s, run {run_time:.0f} s")
    emit("parity odd: scan_out carries the complement of scan_in")
    emit()
    emit(f"{'chain':>5}  {'flops':>6}  {'lockups':>7}  {'parity':>6}  {'delay':>6}  {'compared':>8}  result")
    for chain in chains:
        delay = "-" if chain.delay is None else str(chain.delay)
        parity = ("even", "odd")[chain.parity] if chain.traced else "-"
        flops = str(chain.flops) if chain.traced else "-"
        lockups = str(chain.lockups) if chain.traced else "-"
        emit(f"{chain.index:>5}  {flops:>6}  {lockups:>7}  {parity:>6}  {delay:>6}  {chain.compared:>8}  "
             + ("pass" if chain.passed else "FAIL"))
    emit()
    for chain in chains:
        for problem in problems(chain):
            emit(f"chain {chain.index}: {problem}")
    if unchained:
        emit(f"{len(unchained)} scan flops on no chain")
        for name in unchained[:3]:
            emit("  " + orphan(netlist, library, name, arguments.scan_out))
    for chain in chains:
        if chain.index in flow and chain.traced and flow[chain.index] != (chain.flops, chain.lockups):
            emit(f"note: chain {chain.index} has {flow[chain.index][0]} flops and {flow[chain.index][1]} lockups "
                 "in the flow's chain report")
    if arguments.flow_report and not flow:
        emit(f"the flow's chain report ({arguments.flow_report}) was not read, so nothing was compared with it")
    elif flow and all(flow.get(chain.index) == (chain.flops, chain.lockups) for chain in chains):
        emit("the flow's chain report agrees on every chain")
    failed = [chain.index for chain in chains if not chain.passed]
    total = time.monotonic() - started
    if failed or unchained:
        emit(f"FAIL: {count - len(failed)} of {count} chains flush ({total:.0f} s)")
        return finish(FAIL, chains)
    emit(f"PASS: {count} of {count} chains flush ({total:.0f} s)")
    return finish(PASS, chains)


def problems(chain):
    if not chain.traced:
        yield f"not traced, {chain.error}"
    if chain.delay is None:
        yield "marker never seen at scan_out"
        return
    if chain.mismatches:
        yield f"{chain.mismatches} of {chain.compared} bits differ, first at cycle {chain.first_mismatch}"
    if chain.traced and chain.delay != chain.flops:
        yield f"observed delay {chain.delay}, traced length {chain.flops}"
    if chain.traced and chain.observed_parity != chain.parity:
        yield "observed parity differs from the traced parity"
    if chain.compared < chain.flops:
        yield f"only {chain.compared} bits compared"


def read_flow_report(path):
    flow = {}
    if path and pathlib.Path(path).is_file():
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 3 and all(word.isdigit() for word in words[:3]):
                flow[int(words[0])] = (int(words[1]), int(words[2]))
    return flow


# fault test

def fault(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    library = Library(arguments.kit, arguments.models)
    netlist = Netlist(arguments.netlist, library)
    count = netlist.width(arguments.scan_in)
    chains, _, _ = trace(netlist, library, arguments.scan_in, arguments.scan_out, count)
    traced = [chain for chain in chains if chain.traced and chain.flops > 8]
    if len(traced) < 2:
        print("scan_flush: fewer than two traced chains to break", file=sys.stderr)
        return BROKEN
    first, second = traced[0], traced[len(traced) // 2]
    flops = [[name for name in chain.cells if library.role(netlist.cells[name])[0] == "flop"] for chain in (first, second)]
    victims = (flops[0][len(flops[0]) // 3], flops[1][2 * len(flops[1]) // 3])
    scan_pin = library.role(netlist.cells[victims[0]])[1]
    if arguments.kind == "si_swap":
        edits = {(victims[0], scan_pin): netlist.text[slice(*netlist.spans[(victims[1], scan_pin)])],
                 (victims[1], scan_pin): netlist.text[slice(*netlist.spans[(victims[0], scan_pin)])]}
        expected = {first.index, second.index}
        print(f"scan_flush: swapping {scan_pin} of {victims[0]} (chain {first.index}) and {victims[1]} "
              f"(chain {second.index})")
    else:
        edits = {(victims[1], "SE"): "1'b0"}
        expected = {second.index}
        print(f"scan_flush: tying SE of {victims[1]} (chain {second.index}) low")
    faulty = work / "netlist.v"
    netlist.replace(edits, faulty)
    del netlist

    status, results = check(arguments, faulty, pathlib.Path(arguments.report), work)
    failed = {chain.index for chain in results if not chain.passed}
    if status != FAIL:
        seen = False
    elif arguments.kind == "si_swap":
        seen = all(not results[index].traced and not results[index].simulated for index in expected)
    else:
        seen = results[second.index].traced and not results[second.index].simulated
    if seen and failed == expected:
        verdict = f"fault test passed: the check failed on chains {sorted(failed)} as intended"
        result = PASS
    else:
        verdict = f"fault test FAILED: check status {status}, failing chains {sorted(failed)}, expected {sorted(expected)}"
        result = FAIL
    report = pathlib.Path(arguments.report)
    print(verdict)
    report.write_text(report.read_text() + verdict + "\n")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("check", "fault"))
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--work", required=True)
    parser.add_argument("--kind", choices=("si_swap", "se_tie"), default="si_swap")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--flow-report")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", default="scan_clk")
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--build-timeout", type=float, default=900)
    parser.add_argument("--run-timeout", type=float, default=600)
    arguments = parser.parse_args()
    if arguments.mode == "fault":
        try:
            return fault(arguments)
        except (NetlistError, OSError) as error:
            print(f"scan_flush: fault copy not made: {error}", file=sys.stderr)
            return BROKEN
    return check(arguments, arguments.netlist, pathlib.Path(arguments.report), pathlib.Path(arguments.work))[0]


if __name__ == "__main__":
    sys.exit(main())
