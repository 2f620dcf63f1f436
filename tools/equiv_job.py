#!/usr/bin/env python3
"""Lay out an eqcheck job: the netlist without the given outputs, and the job file.

Usage: equiv_job.py --dir DIR --top NAME --netlist FILE --stages DIR
                    [--remove-port NAME]... [--clock NAME]... [--constant NAME=VALUE]...
                    [--threads N] [--wall SECONDS] LIBERTY...

The reference is already in DIR/in (gatesyn ref). eqcheck refuses inputs in
its own folder and paths through links, so everything it reads is copied
into DIR/in, and it is run from DIR.
"""

import argparse
import pathlib
import re
import shutil
import sys


def drop_ports(text, top, names):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {top} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError("no port " + " ".join(missing) + f" on {top}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The nets stay, as inner wires, for whatever drives them.
    for name in names:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no output declaration of {name}")
    return text


def quote(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    inputs = args.dir / "in"
    reference = inputs / "ref.v"
    boxes = inputs / "ref.v.boxes"
    for path in (reference, boxes, args.netlist, args.stages / "hints.lec"):
        if not path.is_file():
            print(f"equiv_job.py: missing {path}", file=sys.stderr)
            return 1
    if not args.clock:
        print("equiv_job.py: no clock given", file=sys.stderr)
        return 1

    try:
        netlist = drop_ports(args.netlist.read_text(), args.top, args.remove_port)
    except ValueError as error:
        print(f"equiv_job.py: {args.netlist}: {error}", file=sys.stderr)
        return 1
    (inputs / "net.v").write_text(netlist)

    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    shutil.copytree(args.stages, stages)

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        constants[name] = value
    libraries = [str(pathlib.Path(path).resolve()) for path in args.liberty]

    # Several clocks need control_rule off, so pulses and crossings between
    # the domains are left to the bench and to sign-off.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quote(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quote(args.clock)}",
        "control_rule: " + ("off" if len(args.clock) > 1 else "on"),
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (args.dir / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
