"""Clock network of a routed database: depth, gated branches and buffer chains, read only."""

import argparse
import collections
import re
import sys

import openroad

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CHAIN_MIN = 3


def plain(name):
    return name.replace("\\", "")


def size(master):
    return master.split("_ASAP7")[0]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


class Network:
    def __init__(self, block):
        self.block = block
        self.cells = {}
        self.sinks = collections.defaultdict(list)
        self.other = collections.defaultdict(list)
        self.children = collections.defaultdict(list)

    def trace(self, clock, net):
        pending = [(net, 0, None)]
        while pending:
            net, level, parent = pending.pop()
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = master.getName()
                if master.isBlock():
                    self.sinks[clock].append(("macro", level, parent, plain(inst.getName()) + "/"
                                              + iterm.getMTerm().getName(), name))
                    continue
                if FLOP.match(name):
                    self.sinks[clock].append(("flop", level, parent, plain(inst.getName()), name))
                    continue
                if BUFFER.match(name) or INVERTER.match(name) or GATE.match(name):
                    if GATE.match(name) and iterm.getMTerm().getName() != "CLK":
                        self.other[clock].append(plain(inst.getName()))
                        continue
                    key = plain(inst.getName())
                    if key in self.cells:
                        raise SystemExit(f"FAIL {key} is reached twice (from {self.cells[key]['clock']} and {clock})")
                    below = output_net(inst)
                    fanout = 0 if below is None else sum(1 for other in below.getITerms() if not other.isOutputSignal())
                    role = "gate" if GATE.match(name) else "inverter" if INVERTER.match(name) else "buffer"
                    if fanout == 0 and role != "gate":
                        role = "load"
                    self.cells[key] = {"cell": name, "clock": clock, "level": level + 1, "role": role,
                                       "parent": parent, "flops": 0, "macros": 0}
                    self.children[parent].append(key)
                    if below is not None and fanout:
                        pending.append((below, level + 1, key))
                    continue
                self.other[clock].append(plain(inst.getName()) + "/" + iterm.getMTerm().getName())

    def count_sinks(self):
        for clock, sinks in self.sinks.items():
            for kind, _level, parent, _name, _master in sinks:
                while parent is not None:
                    self.cells[parent]["flops" if kind == "flop" else "macros"] += 1
                    parent = self.cells[parent]["parent"]

    def chains(self):
        """Runs of clock cells that each drive exactly one clock cell and no sink."""
        driving_sinks = collections.Counter(parent for sinks in self.sinks.values() for _k, _l, parent, _n, _m in sinks)
        single = {key for key in self.cells
                  if len(self.children[key]) == 1 and not driving_sinks[key]
                  and self.cells[key]["role"] in ("buffer", "inverter")}
        found = []
        for key in sorted(single):
            parent = self.cells[key]["parent"]
            if parent in single:
                continue
            run = [key]
            while run[-1] in single:
                run.append(self.children[run[-1]][0])
            if len(run) - 1 >= CHAIN_MIN:
                found.append(run)
        return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if isinstance(cell, (int, float)) else str(cell).ljust(width)
                               for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", help="TSV of the clock network's cells, for power_breakdown.py")
    args = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    try:
        design.readDb(args.odb)
    except Exception as error:
        raise SystemExit(f"FAIL cannot read {args.odb}: {error}")
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"FAIL {args.odb} holds no block")

    network = Network(block)
    roots = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() == "CLOCK" and bterm.getIoType() == "INPUT":
            roots.append(bterm.getName())
            network.trace(bterm.getName(), net)
    if not roots:
        raise SystemExit(f"FAIL no clock input port in {args.odb}")
    network.count_sinks()

    # Per clock
    print(f"Clock network of ``{args.level}`` from ``{args.odb}`` (``scripts/clock_tree_report.py``)\n")
    rows = []
    for clock in roots:
        cells = [cell for cell in network.cells.values() if cell["clock"] == clock]
        roles = collections.Counter(cell["role"] for cell in cells)
        flops = [level for kind, level, *_ in network.sinks[clock] if kind == "flop"]
        macros = [level for kind, level, *_ in network.sinks[clock] if kind == "macro"]
        if not flops and not macros:
            raise SystemExit(f"FAIL clock {clock} reaches no register")
        depth = f"{min(flops)} to {max(flops)}" if flops else "-"
        mean = round(sum(flops) / len(flops), 2) if flops else "-"
        rows.append([clock, roles["buffer"], roles["inverter"], roles["load"], roles["gate"], len(flops), depth, mean,
                     len(macros), f"{min(macros)} to {max(macros)}" if macros else "-"])
    print(table(["Clock", "Buffers", "Inverters", "Loads", "Gates", "Flops", "Flop depth", "Mean depth",
                 "Macro pins", "Macro depth"], rows))

    # Cells per tree level
    levels = collections.defaultdict(collections.Counter)
    for cell in network.cells.values():
        levels[(cell["clock"], cell["level"])][cell["role"]] += 1
    flops_at = collections.Counter((clock, level) for clock, sinks in network.sinks.items()
                                   for kind, level, *_ in sinks if kind == "flop")
    rows = []
    for key in sorted(set(levels) | set(flops_at), key=lambda item: (roots.index(item[0]), item[1])):
        roles = levels[key]
        rows.append([key[0], key[1], roles["buffer"], roles["inverter"], roles["gate"], roles["load"], flops_at[key]])
    print(f"Cells and flops at each depth of ``{args.level}`` (a flop at depth N is clocked by a cell at depth N)\n")
    print(table(["Clock", "Depth", "Buffers", "Inverters", "Gates", "Loads", "Flops clocked"], rows))

    # Gated branches
    gates = sorted((key, cell) for key, cell in network.cells.items() if cell["role"] == "gate")
    print(f"Gated branches of ``{args.level}``\n")
    if gates:
        rows = []
        for key, cell in gates:
            below = [other for other, item in network.cells.items() if under(network, other, key)]
            rows.append([key, cell["clock"], cell["level"], len(below), cell["flops"], cell["macros"]])
        print(table(["Clock gate", "Clock", "Depth", "Cells below", "Flops", "Macro pins"], rows))
    else:
        print("The level has no clock gate.\n")

    # Buffer chains
    print(f"Buffer chains of ``{args.level}`` ({CHAIN_MIN} stages or more with a fanout of one)\n")
    chains = network.chains()
    if chains:
        rows = []
        for run in chains:
            masters = collections.Counter(size(network.cells[key]["cell"]) for key in run[:-1])
            end = network.cells[run[-1]]
            rows.append([run[0], run[-1], len(run) - 1, ", ".join(f"{n} {m}" for m, n in masters.items()),
                         network.cells[run[0]]["clock"], end["flops"], end["macros"]])
        print(table(["First stage", "Drives", "Stages", "Cells", "Clock", "Flops below", "Macro pins below"], rows))
    else:
        print("The level has no buffer chain.\n")

    others = sorted(name for names in network.other.values() for name in names)
    if others:
        print(f"Clock nets also reach {len(others)} pins that are no register, macro or tree cell: "
              + ", ".join(f"``{name}``" for name in others[:8]) + (" and more" if len(others) > 8 else "") + ".\n")

    if args.cells:
        with open(args.cells, "w") as out:
            out.write("instance\tcell\tclock\tlevel\trole\tflops\tmacros\n")
            for key, cell in sorted(network.cells.items()):
                out.write(f"{key}\t{cell['cell']}\t{cell['clock']}\t{cell['level']}\t{cell['role']}"
                          f"\t{cell['flops']}\t{cell['macros']}\n")


def under(network, key, ancestor):
    parent = network.cells[key]["parent"]
    while parent is not None:
        if parent == ancestor:
            return True
        parent = network.cells[parent]["parent"]
    return False


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL clock_tree_report could not run: {error!r}")
    sys.exit(2)
