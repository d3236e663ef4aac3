#!/usr/bin/env python3
"""Functional patch of one module, from two synthesis netlists, as Tcl for OpenROAD.

Usage: cone_patch.py --old OLD.v --new NEW.v --module NAME --instance PATH
                     --register PATTERN [...] --out PATCH.tcl --report REPORT.txt

The registers named by the patterns (the ones the RTL patch changes) take their
next-state cones from the new netlist. A cone is copied back to the registers,
module ports and submodule outputs that drive it, with the synthesis buffers
left out. Registers that exist only in the new netlist are added. The Tcl lists
what eco/pcs_port_eco.tcl builds in the routed database.
"""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s+(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def fail(message):
    print(f"FAIL cone_patch: {message}")
    sys.exit(1)


def module_text(path, module):
    text = open(path).read()
    header = re.search(r"^module \\?" + re.escape(module) + r"\s*\(", text, re.M)
    if not header:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", header.start())
    return text[header.start():end]


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def parse(text):
    cells = {}
    submodule_nets = set()
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        if kind in ("input", "output", "wire", "module", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = clean(name)
        if "ASAP7" in kind:
            cells[name] = (kind, {pin: clean(net) for pin, net in pins.items()})
        else:
            for net in pins.values():
                for part in re.split(r"[{},]", net):
                    if part.strip():
                        submodule_nets.add(clean(part))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return cells, submodule_nets, {clean(a): clean(b) for a, b in assigns}


def is_register(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")


def is_buffer(kind):
    return kind.startswith("BUF")


def db_name(instance, name):
    return f"{instance}/" + name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--drop-buffers", action="store_true",
                        help="leave the synthesis buffers out of the cones")
    args = parser.parse_args()

    old_cells, _, _ = parse(module_text(args.old, args.module))
    new_cells, new_submodule_nets, new_assigns = parse(module_text(args.new, args.module))
    if new_assigns:
        fail(f"assign statements in the new module: {sorted(new_assigns)[:5]}")

    drivers = {}
    for name, (kind, pins) in new_cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    old_loads = {}
    for name, (kind, pins) in old_cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                old_loads.setdefault(net, []).append((name, pin))

    # Loads of an old net, through the synthesis buffers, which the flow takes out
    def old_consumers(net, depth=0):
        loads = []
        for cell, pin in old_loads.get(net, []):
            kind, pins = old_cells[cell]
            if is_buffer(kind) and depth < 10:
                loads += old_consumers(pins["Y"], depth + 1)
            else:
                loads.append((cell, pin))
        return loads

    # Changed registers
    patterns = [re.compile(pattern) for pattern in args.register]
    registers = sorted(name for name, (kind, pins) in new_cells.items()
                       if is_register(kind) and any(p.search(name) for p in patterns))
    old_registers = {name for name, (kind, pins) in old_cells.items() if is_register(kind)}
    added_registers = [name for name in registers if name not in old_registers]
    if not registers:
        fail("no register matches the patterns")

    # Cones, buffers left out
    cone = []
    seen = set()
    sources = {}

    def resolve(net):
        while args.drop_buffers and net in drivers and is_buffer(new_cells[drivers[net]][0]):
            net = new_cells[drivers[net]][1]["A"]
        return net

    def walk(net):
        net = resolve(net)
        if net in ("1'h0", "1'h1", "1'b0", "1'b1"):
            fail(f"constant {net} in a cone")
        driver = drivers.get(net)
        if driver is None or is_register(new_cells[driver][0]):
            if driver is not None and driver in registers and driver in added_registers:
                sources[net] = ("added", driver)
            elif driver is not None:
                if driver not in old_registers:
                    fail(f"cone source {driver} is a register missing from the old netlist")
                sources[net] = ("register", driver)
            else:
                loads = old_consumers(net)
                if not loads:
                    fail(f"cone source {net} has no load in the old netlist")
                sources[net] = ("net", loads)
            return
        if driver in seen:
            return
        seen.add(driver)
        kind, pins = new_cells[driver]
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                walk(input_net)
        cone.append(driver)

    for register in registers:
        walk(new_cells[register][1]["D"])

    # Tcl
    inst = args.instance
    lines = [f"# Generated by eco/cone_patch.py from {args.new} against {args.old}; do not edit."]
    lines.append(f"set eco_sources [dict create]")
    for net, (kind, what) in sorted(sources.items()):
        if kind == "net":
            loads = " ".join(tcl_list([tcl_word(db_name(inst, cell)), pin]) for cell, pin in what)
            lines.append(f"dict set eco_sources {tcl_word(net)} {tcl_list(['net', tcl_list([loads])])}")
        else:
            lines.append(f"dict set eco_sources {tcl_word(net)} {tcl_list([kind, tcl_word(db_name(inst, what))])}")
    lines.append("set eco_cells {}")
    for name in cone:
        kind, pins = new_cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, tcl_word(resolve(net))]
        lines.append(f"lappend eco_cells {tcl_list([tcl_word(db_name(inst, 'eco' + name.strip('_'))), kind, tcl_list(connections)])}")
    lines.append("set eco_registers {}")
    for name in registers:
        kind, pins = new_cells[name]
        added = 1 if name in added_registers else 0
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, tcl_word(resolve(net) if pin != "CLK" else net)]
        lines.append(f"lappend eco_registers {tcl_list([tcl_word(db_name(inst, name)), kind, str(added), tcl_list(connections)])}")
    lines.append(f"set eco_net_prefix {tcl_word(inst + '/eco')}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    # Report
    kinds = Counter(new_cells[name][0] for name in cone)
    with open(args.report, "w") as report:
        report.write(f"registers changed: {len(registers) - len(added_registers)}, added: {len(added_registers)}\n")
        for name in registers:
            report.write(f"  {name} {'(new)' if name in added_registers else ''}\n")
        report.write(f"cone cells copied{' (synthesis buffers left out)' if args.drop_buffers else ''}: {len(cone)}\n")
        for kind, count in sorted(kinds.items()):
            report.write(f"  {kind} {count}\n")
        report.write(f"cone sources: {len(sources)} "
                     f"({sum(1 for k, _ in sources.values() if k == 'register')} register outputs, "
                     f"{sum(1 for k, _ in sources.values() if k == 'net')} module ports and submodule outputs, "
                     f"{sum(1 for k, _ in sources.values() if k == 'added')} added registers)\n")
    print(f"cone_patch: {len(registers)} registers ({len(added_registers)} added), {len(cone)} cells, {len(sources)} sources")


if __name__ == "__main__":
    main()
