"""Manufacturability rules and layout figures of a pcs_port or pcs_top database."""

import argparse
import bisect
import os
import re
import statistics
import sys
import tempfile

import odb
import openroad

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
PORT_RESULTS = os.path.join(PROJECT, "build/orfs/results/asap7/pcs_port/base")

LEVELS = {
    "pcs_port": {"clocks": ("pcs_clk",), "trunk_layers": ("M5", "M6"), "macro_libs": ("fakeregfile_64x64",),
                 "utilization": (51.5, 52.5)},
    "pcs_top": {"clocks": ("pcs_clk", "fab_clk"), "trunk_layers": ("M6", "M7"), "macro_libs": ("fakeregfile_128x64",),
                "utilization": None},
}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIBRARY_GROUPS = ("AO_{vt}VT_{tag}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{tag}_nldm_220122.lib.gz",
                  "OA_{vt}VT_{tag}_nldm_211120.lib.gz", "SEQ_{vt}VT_{tag}_nldm_220123.lib",
                  "SIMPLE_{vt}VT_{tag}_nldm_211120.lib.gz")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
FALLING_EDGE = re.compile(r"(DFFL|SDFL)")
ORIENTATIONS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
                "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}

# Fill and decap cells go in after routing, into the gaps that padding kept free,
# so they are no neighbours for the padding rule and no cells for the figures.
FILL = "CORE_SPACER"
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# A trunk segment off the trunk layers counts as part of the via stack at one of
# its net's pins when it lies within that pin grown by the layer's pad of
# minimum area (its AREA over its WIDTH in the technology LEF, 0.037 um on M2
# and M3 and 0.083 um on M4 in ASAP7): the stack from an M1 pin up to the trunk
# layers, and nothing longer.


class Report:
    def __init__(self):
        self.lines = 0
        self.failures = 0

    def line(self, name, value, limit, status, detail):
        print(f"{name:<26} {value:>12} {limit:>10}  {status:<10} {detail}", flush=True)
        self.lines += 1
        if status not in ("PASS", "INFO"):
            self.failures += 1


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def signal_pin_count(master):
    return sum(1 for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND"))


def transformed(inst, box):
    a, b, c, d = ORIENTATIONS[inst.getOrient()]
    x, y = inst.getLocation()
    corners = [(a * px + b * py + x, c * px + d * py + y)
               for px, py in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
    return odb.Rect(min(p[0] for p in corners), min(p[1] for p in corners),
                    max(p[0] for p in corners), max(p[1] for p in corners))


def via_boxes(via, x, y):
    return [(b.getTechLayer().getName(), odb.Rect(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()))
            for b in via.getBoxes() if b.getTechLayer() is not None and b.getTechLayer().getType() == "ROUTING"]


def wire_shapes(wire):
    """(layer, is_via, rect) for each segment and each via's metal of a routed net."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes += [(layer, True, box) for layer, box in via_boxes(via, x, y)]
            else:
                shapes.append((shape.getTechLayer().getName(), False,
                               odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes += [(layer, True, rect) for layer, rect in via_boxes(via, x, y)]
            else:
                shapes.append((box.getTechLayer().getName(), False,
                               odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def clock_tree(block, ports, marked=False):
    """Clock nets reached from the clock ports through buffers, inverters and clock gates,
    split into trunk nets (driving a further buffer or inverter) and leaf nets. With
    marked, the search also starts from every net marked as a clock, so that a subtree
    cut off from its port is still found."""
    trunk = []
    leaf = []
    seen = set()
    queue = [block.findBTerm(p).getNet() for p in ports if block.findBTerm(p) and block.findBTerm(p).getNet()]
    if marked:
        queue += [n for n in block.getNets() if n.getSigType() == "CLOCK"]
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        drives_tree = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            outputs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
            # Dummy loads that the tree builder hangs on a net drive nothing.
            if BUFFER.match(master.getName()) and any(t.isInputSignal() for n in outputs for t in n.getITerms()):
                drives_tree = True
                queue += outputs
            elif master.findMTerm("GCLK") is not None and iterm.getMTerm().getName() == "CLK":
                queue += [t.getNet() for t in inst.getITerms() if t.getMTerm().getName() == "GCLK" and t.getNet()]
        (trunk if drives_tree else leaf).append(net)
    return trunk, leaf


def off_layer_wires(block, trunk, allowed):
    """Length of each trunk net's wire off the allowed layers by layer, and the count of pin stubs."""
    dbu = block.getDbUnitsPerMicron()
    reach = {}
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getWidth() > 0:
            reach[layer.getName()] = round(layer.getArea() / (layer.getWidth() / dbu) * dbu)
    offenders = {}
    stubs = 0
    for net in trunk:
        pins = [t.getBBox() for t in net.getITerms()] + [t.getBBox() for t in net.getBTerms()]
        for layer, is_via, box in wire_shapes(net.getWire()) + special_shapes(net):
            if is_via or layer in allowed:
                continue
            pad = reach.get(layer, 0)
            near = any(p.xMin() - pad <= box.xMin() and box.xMax() <= p.xMax() + pad
                       and p.yMin() - pad <= box.yMin() and box.yMax() <= p.yMax() + pad for p in pins)
            if near:
                stubs += 1
                continue
            offender = offenders.setdefault(net.getName(), {})
            offender[layer] = offender.get(layer, 0) + max(box.dx(), box.dy())
    return offenders, stubs


def check_trunks(report, block, level, trunk):
    allowed = LEVELS[level]["trunk_layers"]
    name = "clock_trunk_layers"
    limit = "0um"
    if not trunk:
        report.line(name, "-", limit, "NOT JUDGED", "no clock tree in the database (no buffer below the clock ports)")
        return
    unrouted = [n for n in trunk if n.getWire() is None]
    if unrouted:
        report.line(name, "-", limit, "NOT JUDGED",
                    f"{len(unrouted)} of {len(trunk)} trunk nets have no routed wire, e.g. {unrouted[0].getName()}")
        return

    offenders, stubs = off_layer_wires(block, trunk, allowed)
    off_length = sum(sum(layers.values()) for layers in offenders.values())
    detail = (f"{len(trunk)} trunk nets of {', '.join(LEVELS[level]['clocks'])} on {allowed[0]}-{allowed[1]},"
              f" {stubs} via stack segments at pins allowed")
    if offenders:
        worst = max(offenders, key=lambda n: sum(offenders[n].values()))
        layers = ", ".join(f"{um(v, block):.2f} um on {k}" for k, v in sorted(offenders[worst].items()))
        detail += f"; {len(offenders)} nets off those layers, worst {worst} ({layers})"
    report.line(name, f"{um(off_length, block):.2f}um", limit, "FAIL" if offenders else "PASS", detail)


def check_padding(report, block):
    name = "cell_padding"
    insts = [i for i in block.getInsts() if i.getMaster().getType() != FILL]
    unplaced = [i for i in insts if not i.isPlaced()]
    if unplaced:
        report.line(name, "-", "0", "NOT JUDGED", f"{len(unplaced)} cells not placed, e.g. {unplaced[0].getName()}")
        return
    padded_masters = {i.getMaster().getName() for i in insts
                      if i.getMaster().getType() == "CORE" and signal_pin_count(i.getMaster()) >= 5}
    rows = list(block.getRows())
    if not rows:
        report.line(name, "-", "0", "NOT JUDGED", "no placement rows in the database")
        return
    site = rows[0].getSite().getWidth()
    height = rows[0].getSite().getHeight()
    bottom = min(r.getOrigin()[1] for r in rows)

    by_row = {}
    for inst in insts:
        box = inst.getBBox()
        first = (box.yMin() - bottom) // height
        last = (box.yMax() - bottom - 1) // height
        for row in range(first, last + 1):
            by_row.setdefault(row, []).append((box.xMin(), box.xMax(), inst))
    tight = set()
    example = ""
    for cells in by_row.values():
        cells.sort(key=lambda c: c[0])
        previous = None
        for cell in cells:
            if previous is not None and cell[0] - previous[1] < site:
                padded = [c[2] for c in (previous, cell) if c[2].getMaster().getName() in padded_masters]
                if padded:
                    tight.update(i.getName() for i in padded)
                    example = example or (f"{previous[2].getName()} ({previous[2].getMaster().getName()}) and"
                                          f" {cell[2].getName()} ({cell[2].getMaster().getName()})"
                                          f" {um(cell[0] - previous[1], block):.3f} um apart")
            if previous is None or cell[1] > previous[1]:
                previous = cell
    padded_count = sum(1 for i in insts if i.getMaster().getName() in padded_masters)
    report.line(name, str(len(tight)), "0", "FAIL" if tight else "PASS",
                f"{padded_count} cells with five or more signal pins need {um(site, block):.3f} um to every"
                f" neighbour but fill" + (f"; e.g. {example}" if example else ""))


def reserved_tracks(block, tech):
    m6 = tech.findLayer("M6")
    grid = block.findTrackGrid(m6)
    if grid is None:
        return m6, [], 0
    tracks = sorted(grid.getGridY())
    return m6, tracks[::3], m6.getWidth() // 2 + m6.getSpacing()


def on_reserved(reserved, clearance, box):
    index = bisect.bisect_left(reserved, box.yMin() - clearance + 1)
    return index < len(reserved) and reserved[index] - clearance < box.yMax()


def check_reservation_partition(report, block, tech):
    name = "m6_reservation"
    m6, reserved, clearance = reserved_tracks(block, tech)
    if not reserved:
        report.line(name, "-", "0", "NOT JUDGED", "no M6 track grid in the database")
        return
    hits = []
    wires = 0
    read = 0
    for net in block.getNets():
        shapes = special_shapes(net)
        if net.getWire() is not None:
            wires += 1
            shapes += wire_shapes(net.getWire())
        for layer, is_via, box in shapes:
            if layer == "M6":
                read += 1
                if on_reserved(reserved, clearance, box):
                    hits.append((net.getName(), "via" if is_via else "wire", box))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "M6" and on_reserved(reserved, clearance, box):
                    hits.append((bterm.getName(), "pin", box))
    m6_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in m6_masters:
            m6_masters[master.getName()] = [b for b in master.getObstructions() if b.getTechLayer().getName() == "M6"] \
                + [b for m in master.getMTerms() for p in m.getMPins() for b in p.getGeometry()
                   if b.getTechLayer() is not None and b.getTechLayer().getName() == "M6"]
        for box in m6_masters[master.getName()]:
            placed = transformed(inst, box)
            if on_reserved(reserved, clearance, placed):
                hits.append((inst.getName(), "cell", placed))
    for fill in block.getFills():
        if fill.getTechLayer().getName() == "M6":
            box = fill.getRect()
            if on_reserved(reserved, clearance, box):
                hits.append(("fill", "fill", box))

    detail = (f"{len(reserved)} reserved M6 tracks, a shape counts within {um(clearance, block):.3f} um of a track"
              f" centre; {read} M6 net shapes read, {wires} nets routed")
    if hits:
        owner, kind, box = hits[0]
        detail += (f"; e.g. {kind} of {owner} at ({um(box.xMin(), block):.3f} {um(box.yMin(), block):.3f})"
                   f" ({um(box.xMax(), block):.3f} {um(box.yMax(), block):.3f})")
    report.line(name, str(len(hits)), "0", "FAIL" if hits else "PASS", detail)


def check_reservation_top(report, block, tech):
    """Over each partition the abstract must leave the reserved tracks open, and each
    gap it leaves must hold one of the top's own M6 tracks."""
    name = "m6_reservation"
    m6 = tech.findLayer("M6")
    clearance = m6.getWidth() // 2 + m6.getSpacing()
    grid = block.findTrackGrid(m6)
    partitions = [i for i in block.getInsts() if i.getMaster().isBlock() and i.getMaster().getName() == "pcs_port"]
    if grid is None or not partitions:
        report.line(name, "-", "0", "NOT JUDGED", "no M6 track grid or no pcs_port instance in the database")
        return
    tracks = sorted(grid.getGridY())
    closed = 0
    gaps_total = 0
    example = ""
    for inst in partitions:
        box = inst.getBBox()
        master = inst.getMaster()
        shapes = list(master.getObstructions()) + [b for m in master.getMTerms() for p in m.getMPins()
                                                   for b in p.getGeometry()]
        spans = sorted((r.yMin(), r.yMax()) for r in (transformed(inst, b) for b in shapes
                                                      if b.getTechLayer() is not None
                                                      and b.getTechLayer().getName() == "M6"))
        # A gap at the partition's edge is open on that side, to the top's own area.
        gaps = []
        low = box.yMin()
        for y_min, y_max in spans:
            if y_min > low:
                gaps.append((low if low > box.yMin() else low - clearance, y_min))
            low = max(low, y_max)
        if low < box.yMax():
            gaps.append((low, box.yMax() + clearance))
        gaps_total += len(gaps)
        for gap_low, gap_high in gaps:
            index = bisect.bisect_left(tracks, gap_low + clearance)
            if index == len(tracks) or tracks[index] + clearance > gap_high:
                closed += 1
                example = example or (f"{inst.getName()} gap {um(gap_low, block):.3f} to"
                                      f" {um(gap_high, block):.3f} um holds no top M6 track")
        if not gaps:
            closed += 1
            example = example or f"{inst.getName()} abstract blocks all of M6"
    report.line(name, str(closed), "0", "FAIL" if closed else "PASS",
                f"{gaps_total} reserved tracks open in the abstracts of {len(partitions)} partitions, each must hold a"
                f" top M6 track with {um(m6.getSpacing(), block):.3f} um clear" + (f"; {example}" if example else ""))


def check_utilization(report, block, bounds):
    name = "utilization"
    core = block.getCoreArea()
    cells = 0
    taps = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
        elif master.getType() != FILL:
            cells += area
    scale = block.getDbUnitsPerMicron() ** 2
    percent = 100.0 * (cells + taps + macros) / (core.dx() * core.dy())
    detail = (f"cells {cells / scale:.1f}, taps {taps / scale:.1f}, macros {macros / scale:.1f} um2 over core"
              f" {um(core.dx(), block):.3f} x {um(core.dy(), block):.3f} um; padding, fill and decap not counted")
    if bounds is None:
        report.line(name, f"{percent:.2f}%", "-", "INFO", detail)
        return
    low, high = bounds
    report.line(name, f"{percent:.2f}%", f"{low:g}-{high:g}%", "PASS" if low <= percent <= high else "FAIL", detail)


def check_slvt(report, block, limit):
    name = "slvt_share"
    flavours = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        flavour = master.getName().rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    if not total:
        report.line(name, "-", f"<={limit:g}%", "NOT JUDGED", "no standard cells in the database")
        return
    percent = 100.0 * flavours.get("SL", 0) / total
    counts = ", ".join(f"{k} {v}" for k, v in sorted(flavours.items()))
    report.line(name, f"{percent:.2f}%", f"<={limit:g}%", "PASS" if percent <= limit else "FAIL",
                f"{total} cells ({counts}); taps, fill, decap and macros not counted")


def read_libraries(design, level, corner, partition_lib):
    tag = CORNERS[corner]
    files = [os.path.join(LIBRARY, f"asap7sc7p5t_{group.format(vt=vt, tag=tag)}")
             for vt in ("L", "R", "SL") for group in LIBRARY_GROUPS]
    files += [os.path.join(LIBRARY, f"{macro}.lib") for macro in LEVELS[level]["macro_libs"]]
    if level == "pcs_top":
        files.append(partition_lib)
    missing = [f for f in files if not os.path.exists(f)]
    design.evalTclString("suppress_message STA 1212")
    for path in files:
        if path not in missing:
            design.evalTclString(f"read_liberty {{{path}}}")
    return missing


def arrivals(design, pins):
    """Late and early arrival of the active clock edge at each pin of a Tcl pin list, in ps."""
    text = design.evalTclString(
        f"join [lmap pin {pins} {{concat [get_property [get_cells -of_objects $pin] ref_name]"
        f" [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]"
        f" [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] [get_full_name $pin]}}] \\n")
    late = {}
    early = {}
    for line in text.splitlines():
        cell, late_rise, late_fall, early_rise, early_fall, pin = line.split(" ", 5)
        falling = FALLING_EDGE.match(cell)
        late[pin] = float(late_fall if falling else late_rise)
        early[pin] = float(early_fall if falling else early_rise)
    return late, early


def check_clocks(report, design, block, level, args, tree_built, missing, partition_pins):
    clocks = LEVELS[level]["clocks"]

    def not_judged(reason):
        for clock in clocks:
            report.line(f"insertion_delay_{clock}", "-", "-", "NOT JUDGED", reason)
            report.line(f"clock_skew_{clock}", "-", "-", "NOT JUDGED", reason)

    if missing:
        not_judged(f"missing Liberty {missing[0]}")
        return
    if not tree_built:
        not_judged("no clock tree in the database")
        return
    sdc = args.sdc or os.path.join(PROJECT, "constraints", f"{level}_func.sdc")
    if not os.path.exists(sdc):
        not_judged(f"missing SDC {sdc}")
        return
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {{{sdc}}}")
    routed = all(n.getWire() is not None for n in block.getNets()
                 if n.getSigType() not in ("POWER", "GROUND") and len(n.getITerms()) + len(n.getBTerms()) > 1)
    if args.spef:
        if not os.path.exists(args.spef):
            not_judged(f"missing SPEF {args.spef}")
            return
        design.evalTclString(f"read_spef {{{args.spef}}}")
        parasitics = f"SPEF {os.path.basename(args.spef)}"
    elif routed:
        design.evalTclString(f"source {{{FLOW_HOME}/platforms/asap7/setRC.tcl}}")
        design.evalTclString(f"define_process_corner -ext_model_index 0 X")
        design.evalTclString(f"extract_parasitics -ext_model_file {{{FLOW_HOME}/platforms/asap7/rcx_patterns.rules}}")
        # The timer sees extracted parasitics only once they are read back as SPEF.
        with tempfile.TemporaryDirectory() as folder:
            spef = os.path.join(folder, "extracted.spef")
            design.evalTclString(f"write_spef {{{spef}}}")
            design.evalTclString(f"read_spef {{{spef}}}")
        parasitics = "parasitics extracted by OpenRCX"
    else:
        design.evalTclString(f"source {{{FLOW_HOME}/platforms/asap7/setRC.tcl}}")
        design.evalTclString("estimate_parasitics -placement")
        parasitics = "placement estimate of parasitics"
    design.evalTclString("set_propagated_clock [all_clocks]")
    skew_reports = {check: design.evalTclString(
        f"sta::with_output_to_variable text {{ report_clock_skew -{check} -digits 1 }}; set text")
        for check in ("setup", "hold")}

    missing_clocks = [c for c in clocks if design.evalTclString(f"llength [get_clocks -quiet {c}]") == "0"]
    if missing_clocks:
        not_judged(f"the SDC has no clock {missing_clocks[0]}")
        return

    # A register that no clock reaches drops out of every clock's list, so the
    # lists are held to the whole set of register clock pins.
    domains = {c: arrivals(design, f"[all_registers -clock {c} -clock_pins -edge_triggered]") for c in clocks}
    clocked = set().union(*(late for late, _ in domains.values()))
    every = design.evalTclString("join [lmap pin [all_registers -clock_pins -edge_triggered] {get_full_name $pin}] \\n")
    unclocked = [p for p in every.splitlines() if p and p not in clocked]
    if unclocked:
        not_judged(f"{len(unclocked)} register clock pins see no clock, e.g. {unclocked[0]}")
        return

    # The partitions' clock pins carry timing checks in their abstracts, so they
    # count among the registers; they are reported apart from the top's own.
    partitions = {i.getName() for i in block.getInsts() if i.getMaster().getName() == "pcs_port"}
    own_means = {}
    for clock in clocks:
        times, early = ({p: t for p, t in found.items() if p.rsplit("/", 1)[0] not in partitions}
                        for found in domains[clock])
        finite = [t for t in times.values() if abs(t) < 1e9]
        if not finite or len(finite) < len(times):
            reason = f"{len(times) - len(finite)} of {len(times)} register clock pins see no {clock} arrival"
            report.line(f"insertion_delay_{clock}", "-", "-", "NOT JUDGED", reason)
            report.line(f"clock_skew_{clock}", "-", "-", "NOT JUDGED", reason)
            continue
        low, high, mean = min(finite), max(finite), statistics.fmean(finite)
        own_means[clock] = mean
        latest = max(times, key=times.get)
        report.line(f"insertion_delay_{clock}", f"{mean:.1f}ps", "-", "INFO",
                    f"mean late arrival over {len(finite)} flop and register-file clock pins, min {low:.1f}"
                    f" max {high:.1f} ps, mean early arrival {statistics.fmean(early.values()):.1f} ps,"
                    f" {args.corner} corner with the SDC's derates, {parasitics}")
        earliest = min(times, key=times.get)
        detail = f"spread of late arrivals, earliest {earliest}, latest {latest}"
        for check in ("setup", "hold"):
            found = re.search(rf"Clock {re.escape(clock)}\n\s*\S+ source latency (\S+) .*\n\s*\S+ target latency (\S+) .*"
                              rf"\n(?:.*\n)*?\s*(-?[\d.]+) {check} skew", skew_reports[check])
            if found is None:
                report.line(f"clock_skew_{clock}", f"{high - low:.1f}ps", "-", "NOT JUDGED",
                            f"{detail}; no {check} skew for {clock} in report_clock_skew")
                break
            detail += f"; report_clock_skew {check} {found.group(3)} ps from {found.group(1)} to {found.group(2)}"
        else:
            report.line(f"clock_skew_{clock}", f"{high - low:.1f}ps", "-", "INFO", detail)

    if level != "pcs_top":
        return
    if not partition_pins:
        report.line("partition_clock", "-", "-", "NOT JUDGED", "no partition clock pin on a clock net")
        return
    times, _ = arrivals(design, "[get_pins {" + " ".join(p[0] for p in partition_pins) + "}]")
    groups = {}
    for pin, clock in partition_pins:
        groups.setdefault(clock, []).append(pin)
    for clock, pins in groups.items():
        text = ", ".join(f"{p} {times[p]:.1f}" for p in sorted(pins))
        relation = (f"; {own_means[clock] - statistics.fmean(times[p] for p in pins):.1f} ps before the mean of the"
                    f" top's own registers, {own_means[clock]:.1f} ps") if clock in own_means else ""
        report.line(f"partition_clock_{clock}", f"{min(times[p] for p in pins):.1f}ps", "-", "INFO",
                    f"late arrival at partition clock pins: {text} ps{relation}")


def partition_clock_pins(nets_by_clock):
    pins = []
    for clock, nets in nets_by_clock.items():
        for net in nets:
            for iterm in net.getITerms():
                if iterm.getInst().getMaster().getName() == "pcs_port" and iterm.isInputSignal():
                    pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", clock))
    return pins


def plant(block, tech, level, rule):
    """Put one violation of a rule into the loaded database and say where."""
    scale = block.getDbUnitsPerMicron()

    if rule == "trunk":
        trunk, _ = clock_tree(block, LEVELS[level]["clocks"])
        allowed = LEVELS[level]["trunk_layers"]
        offenders, _ = off_layer_wires(block, [n for n in trunk if n.getWire() is not None], allowed)
        clean = [n for n in trunk if n.getWire() is not None and n.getName() not in offenders]
        if not clean:
            raise RuntimeError("no routed trunk net on the trunk layers alone to plant on")
        net = max(clean, key=lambda n: n.getWire().getLength())
        shapes = [s for s in wire_shapes(net.getWire()) if s[0] in allowed and not s[1]]
        _, _, segment = max(shapes, key=lambda s: max(s[2].dx(), s[2].dy()))
        x = (segment.xMin() + segment.xMax()) // 2
        y = (segment.yMin() + segment.yMax()) // 2
        m3 = tech.findLayer("M3")
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(m3, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x, y + 5 * scale)
        encoder.end()
        return f"5 um of M3 on trunk net {net.getName()} at ({x / scale:.3f} {y / scale:.3f})"

    if rule == "padding":
        rows = {}
        for inst in block.getInsts():
            if inst.getMaster().getType() != FILL and not inst.getMaster().isBlock():
                rows.setdefault(inst.getBBox().yMin(), []).append(inst)
        site = list(block.getRows())[0].getSite().getWidth()
        for cells in rows.values():
            cells.sort(key=lambda i: i.getBBox().xMin())
            for left, right in zip(cells, cells[1:]):
                if left.getMaster().getType() == "CORE" and signal_pin_count(left.getMaster()) >= 5 \
                        and right.getPlacementStatus() == "PLACED" and right.getBBox().xMin() - left.getBBox().xMax() >= site:
                    x, y = right.getLocation()
                    right.setLocation(x - (right.getBBox().xMin() - left.getBBox().xMax()), y)
                    return f"{right.getName()} moved to abut {left.getName()} ({left.getMaster().getName()})"
        raise RuntimeError("no padded cell with a movable neighbour")

    if rule == "reservation" and level == "pcs_top":
        m6 = tech.findLayer("M6")
        partition = max((i for i in block.getInsts() if i.getMaster().getName() == "pcs_port"), key=lambda i: i.getName())
        x, y = partition.getLocation()
        status = partition.getPlacementStatus()
        partition.setPlacementStatus("PLACED")
        partition.setLocation(x, y + m6.getPitch() // 2)
        partition.setPlacementStatus(status)
        return f"{partition.getName()} moved up by half an M6 pitch, off the top's track grid"

    if rule == "reservation":
        _, reserved, _ = reserved_tracks(block, tech)
        via = tech.findVia("VIA56")
        for swire in block.findNet("VDD").getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M5":
                    continue
                inside = [y for y in reserved if box.yMin() + scale < y < box.yMax() - scale]
                if inside:
                    x = (box.xMin() + box.xMax()) // 2
                    odb.dbSBox_create(swire, via, x, inside[len(inside) // 2], "STRIPE")
                    return f"VIA56 on VDD at ({x / scale:.3f} {inside[len(inside) // 2] / scale:.3f}), a reserved track"
        raise RuntimeError("no VDD M5 strap across a reserved track")

    if rule == "utilization":
        core = block.getCoreArea()
        master = max((m for lib in block.getDb().getLibs() for m in lib.getMasters() if m.getName().startswith("BUFx24")),
                     key=lambda m: m.getWidth())
        count = int(0.05 * core.dx() * core.dy() / (master.getWidth() * master.getHeight())) + 1
        for index in range(count):
            inst = odb.dbInst_create(block, master, f"planted_area_{index}")
            inst.setLocation(core.xMin(), core.yMin())
            inst.setPlacementStatus("PLACED")
        return f"{count} unconnected {master.getName()} added, five points of the core"

    if rule == "slvt":
        masters = {m.getName(): m for lib in block.getDb().getLibs() for m in lib.getMasters()}
        cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.getMaster().getType() not in PHYSICAL]
        swapped = 0
        for inst in cells:
            name = inst.getMaster().getName()
            if name.endswith(("_L", "_R")) and name.rsplit("_", 1)[0] + "_SL" in masters:
                inst.swapMaster(masters[name.rsplit("_", 1)[0] + "_SL"])
                swapped += 1
                if swapped >= 0.10 * len(cells):
                    break
        return f"{swapped} LVT and RVT cells swapped to SLVT"

    if rule == "clock":
        _, leaf = clock_tree(block, LEVELS[level]["clocks"])
        for net in leaf:
            drivers = [t for t in net.getITerms() if t.isOutputSignal() and BUFFER.match(t.getInst().getMaster().getName())]
            sinks = [t for t in net.getITerms() if t.isInputSignal() and t.getInst().getMaster().isSequential()]
            if drivers and sinks:
                drivers[0].disconnect()
                return f"clock buffer {drivers[0].getInst().getName()} cut from leaf net {net.getName()}"
        raise RuntimeError("no leaf net driven by a clock buffer")

    raise RuntimeError(f"unknown rule {rule}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), default="slow")
    parser.add_argument("--sdc", help="default: constraints/LEVEL_func.sdc")
    parser.add_argument("--spef", help="parasitics; without it they are estimated from placement")
    parser.add_argument("--partition-lib", help="pcs_port view at the top; default: its results at the corner")
    parser.add_argument("--min-utilization", type=float)
    parser.add_argument("--max-utilization", type=float)
    parser.add_argument("--max-slvt", type=float, default=35.0)
    parser.add_argument("--plant", choices=("trunk", "padding", "reservation", "utilization", "slvt", "clock"))
    parser.add_argument("--out", help="database written with the planted violation")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL check_layout: no database {args.odb}")
        sys.exit(1)
    # The session's database lives as long as this Tech object, so it is kept.
    session = openroad.Tech()
    design = openroad.Design(session)
    partition_lib = args.partition_lib or os.path.join(PORT_RESULTS, f"pcs_port_{args.corner}.lib")
    missing = [] if args.plant else read_libraries(design, args.level, args.corner, partition_lib)
    design.readDb(args.odb)
    block = design.getBlock()
    tech = block.getTech()

    if args.plant:
        if not args.out:
            parser.error("--plant needs --out")
        what = plant(block, tech, args.level, args.plant)
        odb.write_db(block.getDb(), args.out)
        print(f"planted {args.plant}: {what}; written to {args.out}")
        return

    print(f"check_layout {args.level} {args.odb}")
    report = Report()
    level = LEVELS[args.level]
    trunk, _ = clock_tree(block, level["clocks"], marked=True)
    check_trunks(report, block, args.level, trunk)
    check_padding(report, block)
    if args.level == "pcs_port":
        check_reservation_partition(report, block, tech)
    else:
        check_reservation_top(report, block, tech)

    bounds = level["utilization"]
    if args.min_utilization is not None or args.max_utilization is not None:
        bounds = (args.min_utilization if args.min_utilization is not None else 0.0,
                  args.max_utilization if args.max_utilization is not None else 100.0)
    check_utilization(report, block, bounds)
    check_slvt(report, block, args.max_slvt)

    nets_by_clock = {c: sum(clock_tree(block, (c,)), []) for c in level["clocks"]}
    check_clocks(report, design, block, args.level, args, bool(trunk), missing, partition_clock_pins(nets_by_clock))

    if report.failures:
        print(f"LAYOUT CHECK FAIL: {report.failures} of {report.lines} lines not passed")
        sys.exit(1)
    print(f"LAYOUT CHECK PASS: {report.lines} lines")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_layout could not run: {error!r}")
    sys.exit(2)
