"""Hold buffers of a routed pcs_port or pcs_top by class: where each chain of hold
buffers starts and which pins it ends on.

    openroad -python -exit scripts/hold_classes.py ODB [--count REPORT]

REPORT is the output of scripts/hold_buffer_count.py on the same database, whose
total the classes must add up to.
"""
import argparse
import collections
import re
import sys

import openroad

from hold_buffer_count import HOLD

PLAIN_BUFFER = re.compile(r"^BUFx")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
COUNT_LINE = re.compile(r"^HOLD_BUFFERS (\S+) total (\d+) scan_input (\d+) other (\d+)$")
TOOL_LINE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\] ")
FUNCTIONAL = {"D", "logic"}
OTHER = "other"


class Unparsed(Exception):
    pass


def is_hold(inst):
    return HOLD.search(inst.getName()) is not None


def bus(name):
    return name.split("[")[0]


def cell_kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "register file" if master.getName().startswith("fakeregfile") else "partition"
    if master.getType() in TIE_TYPES:
        return "tie"
    if master.getType() != "CORE":
        return master.getType().lower()
    if master.isSequential():
        pins = {mterm.getName() for mterm in master.getMTerms()}
        return "clock gate" if "GCLK" in pins else "flip-flop"
    if PLAIN_BUFFER.match(master.getName()):
        return "buffer"
    return "logic"


def signal_pin(inst, direction):
    """The one input or output signal pin of a buffer."""
    pins = [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]
    if len(pins) != 1:
        raise Unparsed(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(pins)} {direction.lower()} pins,"
                       " a buffer has one")
    return pins[0]


# Chain start
def source(inst):
    seen = set()
    current = inst
    while True:
        seen.add(current.getName())
        net = signal_pin(current, "INPUT").getNet()
        if net is None:
            raise Unparsed(f"{current.getName()} has no input net")
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(ports) + len(drivers) != 1:
            raise Unparsed(f"net {net.getName()} before {current.getName()} has {len(ports) + len(drivers)} drivers")
        if ports:
            return ("port", bus(ports[0].getName()))
        driver = drivers[0].getInst()
        kind = cell_kind(driver)
        if is_hold(driver) or kind == "buffer":
            if driver.getName() in seen:
                raise Unparsed(f"{inst.getName()} sits in a loop of buffers")
            current = driver
            continue
        if kind == "partition":
            return ("partition", bus(drivers[0].getMTerm().getName()))
        return (kind, "")


def end_kind(iterm):
    kind = cell_kind(iterm.getInst())
    pin = iterm.getMTerm().getName()
    if kind == "flip-flop":
        return pin if pin in ("D", "SI") else f"flip-flop {pin}"
    if kind in ("logic", "register file"):
        return kind
    if kind == "partition":
        return "partition input"
    return f"{kind} {pin}"


# Chain ends, through further hold buffers and plain buffers
def ends(inst, known, trail=()):
    name = inst.getName()
    if name in known:
        return known[name]
    if name in trail:
        raise Unparsed(f"{name} sits in a loop of buffers")
    net = signal_pin(inst, "OUTPUT").getNet()
    if net is None:
        raise Unparsed(f"{name} drives nothing")
    found = set()
    if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
        found.add("output port")
    for iterm in net.getITerms():
        load = iterm.getInst()
        if load.getName() == name or not iterm.isInputSignal():
            continue
        if is_hold(load) or cell_kind(load) == "buffer":
            found |= ends(load, known, trail + (name,))
        else:
            found.add(end_kind(iterm))
    if not found:
        raise Unparsed(f"{name} drives nothing")
    known[name] = frozenset(found)
    return known[name]


# Classes
def register_path(start, finish):
    return start[0] in ("flip-flop", "logic") and bool(finish & FUNCTIONAL) and finish <= FUNCTIONAL | {"SI"}


def register_file_path(start, finish):
    return (start[0] in ("flip-flop", "logic") and "register file" in finish
            and finish <= FUNCTIONAL | {"SI", "register file"})


def shift_path(kinds):
    return lambda start, finish: finish == {"SI"} and (start[0] in kinds or start == ("port", "scan_in"))


def input_path(kind, pattern):
    return lambda start, finish: start[0] == kind and re.match(pattern, start[1]) and finish <= FUNCTIONAL


# A chain that reaches a scan input and a functional pin as well is classed by the
# functional pin, so that the scan class matches the scan_input figure of
# hold_buffer_count.py.
CLASSES = {
    "pcs_port": (
        ("flip-flop or logic to logic or D", register_path),
        ("port input to logic or D", input_path("port", r"(tp_tx_|phy_rx_|reg_)")),
        ("to a register file input", register_file_path),
        ("flip-flop or scan_in to SI", shift_path(("flip-flop",))),
    ),
    "pcs_top": (
        ("partition output to flip-flop or logic", input_path("partition", r"")),
        ("flip-flop, logic or scan_in to SI", shift_path(("flip-flop", "logic"))),
        ("flip-flop or logic to logic or D", register_path),
        ("fabric input", input_path("port", r"fab\d+_(tx_|rx_ready)")),
        ("to a register file input", register_file_path),
    ),
}


def read_count(path, level):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    totals = []
    for number, line in enumerate(lines, 1):
        match = COUNT_LINE.match(line)
        if match:
            if match.group(1) != level:
                raise Unparsed(f"{path} line {number} counts {match.group(1)}, not {level}")
            totals.append(int(match.group(2)))
        elif not TOOL_LINE.match(line):
            raise Unparsed(f"{path} line {number} unparsed: {line[:80]}")
    if len(totals) != 1:
        raise Unparsed(f"{path} holds {len(totals)} HOLD_BUFFERS lines, one expected")
    return totals[0]


def label(start, finish):
    where = " ".join(part for part in start if part)
    return f"{where} -> {' + '.join(sorted(finish))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--count", help="hold_buffer_count.py output for the same database")
    args = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    try:
        design.readDb(args.odb)
    except Exception as error:
        print(f"FAIL cannot read {args.odb}: {error}")
        return 1
    block = design.getBlock()
    if block is None:
        print(f"FAIL {args.odb} holds no block")
        return 1
    level = block.getName()
    if level not in CLASSES:
        print(f"FAIL {args.odb} holds {level}, which has no classes")
        return 1

    failures = []
    expected = None
    if args.count:
        try:
            expected = read_count(args.count, level)
        except Unparsed as error:
            failures.append(str(error))

    # Class of each buffer
    dbu = block.getDbUnitsPerMicron()
    holds = [inst for inst in block.getInsts() if is_hold(inst)]
    known = {}
    count = collections.Counter()
    area = collections.Counter()
    paths = collections.Counter()
    others = []
    for inst in holds:
        try:
            start = source(inst)
            finish = ends(inst, known)
        except Unparsed as error:
            failures.append(str(error))
            continue
        matches = [name for name, test in CLASSES[level] if test(start, finish)]
        if len(matches) > 1:
            failures.append(f"{inst.getName()} ({label(start, finish)}) fits {len(matches)} classes")
            continue
        name = matches[0] if matches else OTHER
        if name == OTHER:
            others.append(f"{inst.getName()}: {label(start, finish)}")
        master = inst.getMaster()
        count[name] += 1
        area[name] += master.getWidth() * master.getHeight() / dbu / dbu
        paths[(name, label(start, finish))] += 1

    total = sum(count.values())
    if not failures and total != len(holds):
        failures.append(f"classes hold {total} of {len(holds)} hold buffers")
    if not failures and expected is not None and total != expected:
        failures.append(f"classes hold {total} hold buffers, {args.count} counts {expected}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"HOLD_CLASSES {level} FAIL failures {len(failures)} in {args.odb}")
        return 1

    print(f"Hold buffers of {level} by class ({args.odb})")
    print(f"{'buffers':>8} {'area um2':>9}  class")
    for name, _ in CLASSES[level] + ((OTHER, None),):
        print(f"{count[name]:8d} {area[name]:9.2f}  {name}")
    print(f"{total:8d} {sum(area.values()):9.2f}  total")

    print()
    print(f"{'buffers':>8}  from -> to  [class]")
    for (name, path), value in sorted(paths.items(), key=lambda item: (-item[1], item[0])):
        print(f"{value:8d}  {path}  [{name}]")
    for line in others:
        print(f"other {line}")

    checked = f", as {args.count} counts" if expected is not None else ""
    print(f"HOLD_CLASSES {level} total {total} other {count[OTHER]} PASS{checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
