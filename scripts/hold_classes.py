"""Hold buffers of a routed database by class: where each chain of hold buffers
starts (a port, a register file or a flip-flop) and which pin it ends on.

    openroad -python -exit scripts/hold_classes.py ODB
"""
import collections
import sys

import odb
from openroad import Design, Tech

HOLD_PREFIX = "hold"


def is_hold(inst):
    return inst.getName().startswith(HOLD_PREFIX)


def output_nets(inst):
    return [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]


def input_nets(inst):
    return [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet()]


def sinks(inst):
    found = []
    for net in output_nets(inst):
        for iterm in net.getITerms():
            if iterm.getInst() == inst or not iterm.isInputSignal():
                continue
            if is_hold(iterm.getInst()):
                found += sinks(iterm.getInst())
            else:
                found.append(sink_class(iterm))
        found += ["output port"] * len(list(net.getBTerms()))
    return found


def sink_class(iterm):
    master = iterm.getInst().getMaster().getName()
    pin = iterm.getMTerm().getName()
    if master.startswith("fakeregfile"):
        return "register file input"
    if master.startswith(("SDF", "DFF")):
        return "scan input (SI)" if pin == "SI" else f"flip-flop {pin}"
    return "logic"


def source(inst):
    for net in input_nets(inst):
        bterms = list(net.getBTerms())
        if bterms:
            return "port " + bterms[0].getName().split("[")[0]
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if is_hold(driver) or driver.getName().startswith("input"):
                return source(driver)
            master = driver.getMaster()
            if master.isBlock():
                return "partition " + iterm.getMTerm().getName().split("[")[0]
            if master.getName().startswith("fakeregfile"):
                return "register file"
            if master.getName().startswith(("SDF", "DFF")):
                return "flip-flop"
            return "logic"
    return "none"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    count = collections.Counter()
    area = collections.Counter()
    for inst in block.getInsts():
        if not is_hold(inst):
            continue
        master = inst.getMaster()
        key = (source(inst), " + ".join(sorted(set(sinks(inst)))) or "none")
        count[key] += 1
        area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    print(f"{'buffers':>8} {'area um2':>9}  from -> to")
    for key, value in count.most_common():
        print(f"{value:8d} {area[key]:9.2f}  {key[0]} -> {key[1]}")
    print(f"{sum(count.values()):8d} {sum(area.values()):9.2f}  total")


main()
