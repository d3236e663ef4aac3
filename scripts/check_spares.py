"""Spare cell groups and revision straps of a placed or routed pcs_port or pcs_top."""

import argparse
import collections
import os
import re
import sys

import odb

REACH_UM = 25.0
SHARE_PERCENT = 1.0
STRAP_APART_UM = 2.0
STRAP_BITS = 8
STRAP_MASTERS = {"TIEHIx1_ASAP7_75t_R": "high", "TIELOx1_ASAP7_75t_R": "low"}
CLOCK_PORTS = {"pcs_port": ("pcs_clk",), "pcs_top": ("pcs_clk", "fab_clk")}

# What one group must hold, by master family: four scan flops and the gates of a
# 4-bit counter with enable and clear and its decode (flow/scripts/spare_cells.tcl).
GROUP = collections.OrderedDict([("SDFH", 4), ("XOR2", 4), ("NAND2", 4), ("NOR2", 4), ("AOI21", 2), ("OAI21", 2),
                                 ("INV", 4), ("BUF", 2), ("TIE", 1)])
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)\d*$")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


class Report:
    def __init__(self):
        self.lines = 0
        self.failures = 0

    def line(self, name, value, limit, passed, detail):
        status = "INFO" if passed is None else ("PASS" if passed else "FAIL")
        print(f"{name:<18} {value:>12} {limit:>10}  {status:<5} {detail}", flush=True)
        self.lines += 1
        if passed is False:
            self.failures += 1


def family(master):
    if master.getType() in TIE_TYPES:
        return "TIE"
    match = re.match(r"^([A-Z]+[0-9]*)", master.getName())
    return match.group(1) if match else master.getName()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver_of(net):
    """The output pin or input port that drives a net, or None."""
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def tied(net):
    driver = driver_of(net)
    return isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getType() in TIE_TYPES


def trace_back(net, stop, depth=40):
    """Follow a net back through buffers, inverters and clock gates to its source:
    the port or the output pin for which stop() is true, or None."""
    for _ in range(depth):
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm) or stop(driver):
            return driver
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else ("A" if TREE_CELL.match(master) else None)
        if pin is None or inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def reaches(net, wanted, seen):
    """True where a net feeds, through buffers and inverters, a pin or port that wanted() accepts."""
    if net is None or net.getId() in seen:
        return False
    seen.add(net.getId())
    if any(wanted(b) for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if wanted(iterm):
            return True
        inst = iterm.getInst()
        if TREE_CELL.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and reaches(output.getNet(), wanted, seen):
                    return True
    return False


def read_groups(block):
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups[int(match.group(1))].append(inst)
    return groups


def check_groups(report, groups, um, level):
    print(f"{'group':>5} {'cells':>5} " + " ".join(f"{f:>5}" for f in GROUP) + f" {'centre um':>17}  flop clocks")
    short = []
    centres = {}
    types = collections.Counter()
    for index in sorted(groups):
        cells = groups[index]
        counts = collections.Counter(family(c.getMaster()) for c in cells)
        types.update(c.getMaster().getName() for c in cells)
        missing = [f"{f} {counts.get(f, 0)} of {n}" for f, n in GROUP.items() if counts.get(f, 0) < n]
        if missing:
            short.append(f"group {index}: {', '.join(missing)}")
        points = [centre(c) for c in cells]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        centres[index] = (x, y)
        clocks = collections.Counter()
        for cell in cells:
            clock = cell.findITerm("CLK")
            if clock is not None:
                source = trace_back(clock.getNet(), lambda t: False)
                clocks[source.getName() if isinstance(source, odb.dbBTerm) else "none"] += 1
        print(f"{index:>5} {len(cells):>5} " + " ".join(f"{counts.get(f, 0):>5}" for f in GROUP)
              + f" {x / um:>8.2f} {y / um:>8.2f}  " + ", ".join(f"{n} on {c}" for c, n in sorted(clocks.items())))
    report.line("spare_types", str(sum(types.values())), "-", None,
                ", ".join(f"{n} {m}" for m, n in sorted(types.items())))
    report.line("spare_groups", str(len(groups)), ">=1", bool(groups), f"groups named spare_NNN_* in {level}")
    report.line("group_contents", str(len(short)), "0", not short and bool(groups),
                "groups short of " + ", ".join(f"{n} {f}" for f, n in GROUP.items())
                + (f"; {'; '.join(short[:4])}" if short else ""))
    return centres


def check_share(report, block, groups, um):
    spares = {c.getId() for cells in groups.values() for c in cells
              if c.getMaster().getType() not in TIE_TYPES}
    count = 0
    area = 0
    spare_count = 0
    spare_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in PHYSICAL_TYPES + TIE_TYPES:
            continue
        count += 1
        area += master.getWidth() * master.getHeight()
        if inst.getId() in spares:
            spare_count += 1
            spare_area += master.getWidth() * master.getHeight()
    if not count:
        report.line("spare_share", "-", f">={SHARE_PERCENT:g}%", False, "no placed standard cells")
        return
    by_count = 100.0 * spare_count / count
    by_area = 100.0 * spare_area / area
    report.line("spare_share", f"{by_count:.2f}%", f">={SHARE_PERCENT:g}%",
                by_count >= SHARE_PERCENT and by_area >= SHARE_PERCENT,
                f"{spare_count} spare cells of {count} placed standard cells, {spare_area / um / um:.1f} of"
                f" {area / um / um:.1f} um2 ({by_area:.2f}% by area); fill, taps, decap and ties not counted")


def check_reach(report, block, centres, um):
    if not centres:
        report.line("spare_reach", "-", f"<={REACH_UM:g}um", False, "no spare groups")
        return
    points = list(centres.items())
    worst = (-1.0, None, None)
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in PHYSICAL_TYPES:
            continue
        cells += 1
        x, y = centre(inst)
        distance, group = min((abs(x - gx) + abs(y - gy), index) for index, (gx, gy) in points)
        if distance > worst[0]:
            worst = (distance, inst, group)
    distance, inst, group = worst
    if inst is None:
        report.line("spare_reach", "-", f"<={REACH_UM:g}um", False, "no placed standard cells")
        return
    x, y = centre(inst)
    report.line("spare_reach", f"{distance / um:.2f}um", f"<={REACH_UM:g}um", distance / um <= REACH_UM,
                f"Manhattan distance from each of {cells} standard cells (fill, taps and decap not counted) to the"
                f" nearest group centre; worst {inst.getName()} ({inst.getMaster().getName()}) at"
                f" ({x / um:.2f} {y / um:.2f}), group {group} at"
                f" ({centres[group][0] / um:.2f} {centres[group][1] / um:.2f})")


def check_connections(report, block, groups, level):
    enable = block.findBTerm("scan_en")
    enable_net = enable.getNet() if enable is not None else None
    untied = []
    wrong_keep = []
    flops = []
    inputs_total = 0
    for cells in groups.values():
        for inst in cells:
            master = inst.getMaster()
            if master.findMTerm("SI") is not None:
                flops.append(inst)
                if inst.isDoNotTouch():
                    wrong_keep.append(f"{inst.getName()} (flop with dont_touch)")
                inputs = [t for t in inst.getITerms() if t.getMTerm().getName() == "D"]
            else:
                if not inst.isDoNotTouch():
                    wrong_keep.append(f"{inst.getName()} (no dont_touch)")
                inputs = [t for t in inst.getITerms() if t.isInputSignal()]
                for output in inst.getITerms():
                    net = output.getNet()
                    if not output.isOutputSignal() or net is None:
                        continue
                    if master.getType() in TIE_TYPES:
                        if not net.isDoNotTouch():
                            wrong_keep.append(f"{net.getName()} (tie net without dont_touch)")
                    elif len(net.getITerms()) + len(net.getBTerms()) > 1:
                        untied.append(f"{inst.getName()}/{output.getMTerm().getName()} drives {net.getName()}")
            inputs_total += len(inputs)
            for iterm in inputs:
                if not tied(iterm.getNet()):
                    untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.line("spare_ties", str(len(untied)), "0", not untied and bool(groups),
                f"{inputs_total} gate inputs and flop D pins on tie nets, gate outputs open"
                + (f"; e.g. {', '.join(untied[:3])}" if untied else ""))
    report.line("spare_keep", str(len(wrong_keep)), "0", not wrong_keep and bool(groups),
                "dont_touch on every spare gate, tie cell and tie net, and on no spare flop"
                + (f"; e.g. {', '.join(wrong_keep[:3])}" if wrong_keep else ""))

    def scan_source(term):
        return isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "QN" \
            and term.getInst().getMaster().findMTerm("SI") is not None

    def scan_sink(term):
        return (isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "SI") \
            or (isinstance(term, odb.dbBTerm) and term.getName().startswith("scan_out"))

    off_chain = []
    off_clock = []
    domains = collections.Counter()
    for flop in flops:
        source = trace_back(flop.findITerm("SI").getNet(), scan_source)
        from_chain = source is not None and (scan_source(source) or
                                            (isinstance(source, odb.dbBTerm) and source.getName().startswith("scan_in")))
        onward = reaches(flop.findITerm("QN").getNet(), scan_sink, set())
        enabled = enable_net is not None and reaches(
            enable_net, lambda t: isinstance(t, odb.dbITerm) and t.getInst().getId() == flop.getId()
            and t.getMTerm().getName() == "SE", set())
        if not (from_chain and onward and enabled):
            off_chain.append(f"{flop.getName()} (SI {'from a chain' if from_chain else 'not driven by a chain'},"
                             f" QN {'onward' if onward else 'to no scan input'},"
                             f" SE {'on' if enabled else 'off'} scan_en)")
        clock = trace_back(flop.findITerm("CLK").getNet(), lambda t: False)
        if isinstance(clock, odb.dbBTerm) and clock.getName() in CLOCK_PORTS[level]:
            domains[clock.getName()] += 1
        else:
            off_clock.append(flop.getName())
    report.line("spare_flop_scan", str(len(off_chain)), "0", not off_chain and bool(flops),
                f"{len(flops)} spare flops, each with SI driven from a scan input or a scan flop's QN, QN on to the"
                f" next scan input or a scan_out, and SE on scan_en" + (f"; e.g. {off_chain[0]}" if off_chain else ""))
    report.line("spare_flop_clock", str(len(off_clock)), "0", not off_clock and bool(flops),
                "CLK traced through the tree to a clock port: "
                + ", ".join(f"{n} on {c}" for c, n in sorted(domains.items()))
                + (f"; not on a clock: {', '.join(off_clock[:3])}" if off_clock else ""))


def strap_order(key):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", key)]


def check_straps(report, block, um, level):
    pairs = collections.defaultdict(dict)
    for inst in block.getInsts():
        side = STRAP_MASTERS.get(inst.getMaster().getName())
        if side and "revision_strap" in inst.getName():
            pairs[re.sub(r"[./][^./]*$", "", inst.getName())][side] = inst
    if not pairs:
        if level == "pcs_top":
            report.line("strap_pairs", "0", "0", None, "no revision straps at the top (they are the partition's)")
        else:
            report.line("strap_pairs", "0", str(STRAP_BITS), False,
                        "no TIEHIx1/TIELOx1_ASAP7_75t_R cells under a path naming revision_strap")
        return
    faults = []
    worst = 0.0
    for key in sorted(pairs, key=strap_order):
        pair = pairs[key]
        if set(pair) != {"high", "low"}:
            faults.append(f"{key} lacks a {'low' if 'high' in pair else 'high'} cell")
            print(f"strap {key}: incomplete")
            continue
        loaded = [side for side in ("high", "low") for t in pair[side].getITerms() if t.isOutputSignal()
                  and t.getNet() is not None and len(t.getNet().getITerms()) + len(t.getNet().getBTerms()) > 1]
        (hx, hy), (lx, ly) = centre(pair["high"]), centre(pair["low"])
        apart = (abs(hx - lx) + abs(hy - ly)) / um
        worst = max(worst, apart)
        net = next(t.getNet() for t in pair[loaded[0]].getITerms() if t.isOutputSignal()) if loaded else None
        kept = all(cell.isDoNotTouch() for cell in pair.values()) and net is not None and net.isDoNotTouch()
        print(f"strap {key}: high ({hx / um:.3f} {hy / um:.3f}) low ({lx / um:.3f} {ly / um:.3f}) {apart:.3f} um apart,"
              f" same row {'yes' if hy == ly else 'no'}, net {net.getName() if net else '-'} on the"
              f" {'/'.join(loaded) or 'no'} cell, {pair['high'].getPlacementStatus()},"
              f" dont_touch {'yes' if kept else 'no'}")
        if len(loaded) != 1:
            faults.append(f"{key} drives its bit from {len(loaded)} cells")
        if apart > STRAP_APART_UM or hy != ly:
            faults.append(f"{key} cells {apart:.3f} um apart")
        if not kept:
            faults.append(f"{key} cells or net without dont_touch")
    complete = sum(1 for p in pairs.values() if set(p) == {"high", "low"})
    report.line("strap_pairs", str(complete), str(STRAP_BITS), complete == STRAP_BITS and not faults,
                f"pairs of one TIEHI and one TIELO, the bit's net on exactly one, in one row within"
                f" {STRAP_APART_UM:g} um (worst {worst:.3f} um), cells and net dont_touch"
                + (f"; {'; '.join(faults[:4])}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", choices=sorted(CLOCK_PORTS), required=True)
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL check_spares: no database {args.odb}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    print(f"check_spares {args.level} {args.odb}")
    report = Report()

    groups = read_groups(block)
    centres = check_groups(report, groups, um, args.level)
    check_share(report, block, groups, um)
    check_reach(report, block, centres, um)
    check_connections(report, block, groups, args.level)
    check_straps(report, block, um, args.level)

    if report.failures:
        print(f"SPARES CHECK FAIL: {report.failures} of {report.lines} lines not passed")
        sys.exit(1)
    print(f"SPARES CHECK PASS: {report.lines} lines")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_spares could not run: {error!r}")
    sys.exit(2)
