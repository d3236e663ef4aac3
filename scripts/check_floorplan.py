"""Hold a placed pcs_port and its flow settings to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py --odb DB --core-file MK
--config flow/pcs_port/config.mk --stage global|detailed
"""

import argparse
import re
import sys

import odb

LANE_BITS = 20
SCAN_CHAINS = 8
MACRO_MASTER = "fakeregfile_64x64"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def make_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def signal_mterms(master):
    return [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_outline(report, block, core_file, settings, um):
    core = block.getCoreArea()
    width = core.dx() / um
    height = core.dy() / um
    sized = make_settings(core_file)
    netlist_area = float(sized["CORE_CELL_AREA"]) + float(sized["CORE_MACRO_AREA"])
    target = float(settings["CORE_UTILIZATION_TARGET"])
    utilization = netlist_area / (width * height)
    report.check("utilization", abs(utilization - target) <= 0.01,
                 f"sized cells and macros {netlist_area:.1f} um2 over core {width:.3f} x {height:.3f} um"
                 f" is {100 * utilization:.2f}% (target {100 * target:.0f}%, padding not counted)")

    aspect = float(settings["CORE_ASPECT"])
    report.check("aspect", abs(height / width - aspect) <= 0.02,
                 f"height over width {height / width:.3f} (target {aspect})")

    core_box = " ".join(f"{v / um:.3f}" for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    wanted = " ".join(f"{float(v):.3f}" for v in sized["CORE_AREA"].split())
    report.check("core area", core_box == wanted, f"database {core_box}, sized {wanted}")

    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("FILLER"):
            continue
        placed += master.getWidth() * master.getHeight()
    placed /= um * um
    limit = float(settings.get("PLACED_UTILIZATION_LIMIT", "0.60"))
    report.check("placed utilization", placed / (width * height) <= limit,
                 f"{100 * placed / (width * height):.2f}% of the core with taps and repair"
                 f" (limit {100 * limit:.0f}%)")


def check_macros(report, block, settings, um, stage):
    core = block.getCoreArea()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * um)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * um)
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    report.check("macro count", len(macros) == 2 and all(m.getMaster().getName() == MACRO_MASTER for m in macros),
                 f"{len(macros)} macros: {', '.join(m.getName() for m in macros)}")
    lanes = {}
    for macro in macros:
        match = re.search(r"lane\D*(\d)", macro.getName())
        lanes[int(match.group(1)) if match else -1] = macro
    report.check("macro lanes", sorted(lanes) == [0, 1], f"lanes {sorted(lanes)}")

    for lane, macro in sorted(lanes.items()):
        box = macro.getBBox()
        name = macro.getName()
        status = macro.getPlacementStatus()
        report.check(f"macro {name} fixed", status in ("FIRM", "LOCKED", "COVER"), status)
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() \
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        report.check(f"macro {name} inside core", inside,
                     f"({box.xMin() / um:.3f} {box.yMin() / um:.3f}) ({box.xMax() / um:.3f} {box.yMax() / um:.3f})")
        # Flush allows the pin alignment shift of macros.tcl, under one M3 pitch.
        orient, flush, inner = ("MY", 0 <= box.xMin() - core.xMin() < 0.036 * um, box.xMax()) if lane == 0 \
            else ("R0", 0 <= core.xMax() - box.xMax() < 0.036 * um, box.xMin())
        report.check(f"macro {name} orientation", macro.getOrient() == orient,
                     f"{macro.getOrient()} (lane {lane} wants {orient})")
        report.check(f"macro {name} on outer edge", flush,
                     f"lane {lane} macro flush with the {'west' if lane == 0 else 'east'} core edge")
        far = [t.getMTerm().getName() for t in macro.getITerms()
               if t.getSigType() not in ("POWER", "GROUND") and abs((t.getBBox().xMin() + t.getBBox().xMax()) / 2 - inner) > 0.1 * um]
        report.check(f"macro {name} pins face inward", not far,
                     f"{len(far)} signal pins away from the inner edge {inner / um:.3f}"
                     + (f", e.g. {far[0]}" if far else ""))

        keepout = odb.Rect(max(core.xMin(), box.xMin() - halo_x), max(core.yMin(), box.yMin() - halo_y),
                           min(core.xMax(), box.xMax() + halo_x), min(core.yMax(), box.yMax() + halo_y))
        rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), keepout)]
        report.check(f"macro {name} keep-out rows", not rows,
                     f"{len(rows)} rows inside the {halo_x / um:.1f} x {halo_y / um:.1f} um keep-out")
        # macros.tcl draws the blockage before it moves the macro onto the track
        # grid, by under one M3 pitch (36 nm) in x and one M4 pitch (48 nm) in
        # y, so the blockage may fall short of the halo by that much. The rows
        # check above holds the full halo.
        slack_x, slack_y = round(0.036 * um), round(0.048 * um)
        covered = any(b.getBBox().xMin() <= keepout.xMin() + slack_x and b.getBBox().yMin() <= keepout.yMin() + slack_y
                      and b.getBBox().xMax() >= keepout.xMax() - slack_x
                      and b.getBBox().yMax() >= keepout.yMax() - slack_y and not b.isSoft()
                      for b in block.getBlockages())
        report.check(f"macro {name} keep-out blockage", covered,
                     "hard placement blockage over macro and halo, within the alignment move")
        if stage == "detailed":
            cells = [i.getName() for i in block.getInsts()
                     if not i.getMaster().isBlock() and i.isPlaced() and overlaps(i.getBBox(), keepout)]
            report.check(f"macro {name} keep-out cells", not cells,
                         f"{len(cells)} cells inside the keep-out" + (f", e.g. {cells[0]}" if cells else ""))

    if len(macros) == 2:
        report.check("macro overlap", not overlaps(macros[0].getBBox(), macros[1].getBBox()), "macros apart")


def check_pins(report, block, settings, um):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    pin_layer = settings.get("PIN_LAYER", "M5")
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [b for p in bterm.getBPins() for b in p.getBoxes()]
        if len(boxes) != 1:
            wrong.append(f"{name} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        south = box.yMin() == die.yMin()
        north = box.yMax() == die.yMax()
        match = re.match(r"phy_(rx|tx)_data\[(\d+)\]$", name)
        if layer != pin_layer:
            wrong.append(f"{name} on {layer}")
        elif match:
            west = int(match.group(2)) < LANE_BITS
            if not south or ((box.xMin() + box.xMax()) / 2 < middle) != west:
                wrong.append(f"{name} not on the south edge of lane {0 if west else 1}")
        elif not north:
            wrong.append(f"{name} not on the north edge")
        elif name in ("pcs_clk", "pcs_rst_n") and abs((box.xMin() + box.xMax()) / 2 - middle) > 0.05 * die.dx():
            wrong.append(f"{name} {abs((box.xMin() + box.xMax()) / 2 - middle) / um:.1f} um off the centre")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced" + (f": {'; '.join(wrong[:5])}" if wrong else ""))


def check_layers(report, block, settings, tech):
    report.check("signal layers", (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ("M2", "M6"),
                 f"flow routes signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}"
                 " (M1 to M6 wanted, M1 for cell pins)")
    top = tech.findLayer("M6").getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for box in wire.getGeometry(False):
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    report.check("signal wires", not high, f"{len(high)} signal nets above M6")
    supply_pins = {b.getTechLayer().getName() for n in ("VDD", "VSS") if block.findNet(n)
                   for bt in block.findNet(n).getBTerms() for p in bt.getBPins() for b in p.getBoxes()}
    report.check("supply pins", supply_pins == {"M8"}, f"supply pins on {sorted(supply_pins)} (M8 wanted)")


def via_shapes(box, layer_name):
    via = box.getTechVia() or box.getBlockVia()
    if via is None:
        return []
    x, y = box.getViaXY()
    return [odb.Rect(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())
            for b in via.getBoxes() if b.getTechLayer() and b.getTechLayer().getName() == layer_name]


def check_reservation(report, block, tech):
    m6 = tech.findLayer("M6")
    die = block.getDieArea()
    tracks = list(block.findTrackGrid(m6).getGridY())
    reserved = tracks[::3]
    half = m6.getWidth() // 2
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() and box.getTechLayer().getName() == "M6" \
                and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            blocked.add((box.yMin() + box.yMax()) // 2)
    missing = [y for y in reserved if y not in blocked]
    report.check("M6 reservation", not missing and len(reserved) > 0,
                 f"{len(reserved) - len(missing)} of {len(reserved)} reserved tracks blocked over the die"
                 f" ({len(tracks)} M6 tracks)")

    hits = 0
    example = ""
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes = via_shapes(box, "M6") if box.isVia() else \
                    ([odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                     if box.getTechLayer().getName() == "M6" else [])
                for shape in shapes:
                    for y in reserved:
                        if shape.yMin() < y + half and y - half < shape.yMax():
                            hits += 1
                            example = example or f"{net_name} at ({shape.xMin()}, {shape.yMin()}) dbu"
    report.check("M6 supply pads", hits == 0,
                 f"{hits} supply shapes on reserved M6 tracks" + (f", e.g. {example}" if example else ""))


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply connections", not loose,
                 f"{len(loose)} supply pins unconnected" + (f", e.g. {loose[0]}" if loose else ""))
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        ok = net is not None and net.isSpecial() and len(list(net.getSWires())) > 0 and len(list(net.getBTerms())) > 0
        report.check(f"supply {name}", ok, "special net with a grid and pins" if ok else "missing grid or pins")


def through_buffers(net, visit):
    """Loads of a net, followed through buffers and inverters that repair added."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        outputs = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()]
        if re.match(r"(BUF|INV|HB)", master.getName()) and len(outputs) == 1 and outputs[0].getNet() \
                and outputs[0].getNet().getId() not in visit:
            visit.add(outputs[0].getNet().getId())
            loads += through_buffers(outputs[0].getNet(), visit)
        else:
            loads.append(iterm)
    return loads


def reaches_port(net, name, visit):
    if any(b.getName() == name for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() and output.getNet().getId() not in visit:
                    visit.add(output.getNet().getId())
                    if reaches_port(output.getNet(), name, visit):
                        return True
    return False


def check_scan(report, block, stage):
    plain = []
    scan = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isSequential() and not master.isBlock() and master.findMTerm("GCLK") is None:
            if master.findMTerm("SI") is not None:
                scan.append(inst)
            elif not re.search(r"/u_sync/stage1", inst.getName()):
                plain.append(inst.getName())
    report.check("scan flops", not plain and scan,
                 f"{len(scan)} scan flops, {len(plain)} other flops outside synchronizer first stages"
                 + (f", e.g. {plain[0]}" if plain else ""))

    enable = block.findBTerm("scan_en").getNet()
    enabled = {t.getInst().getId() for t in through_buffers(enable, set()) if t.getMTerm().getName() == "SE"}
    report.check("scan enable", all(i.getId() in enabled for i in scan),
                 f"{sum(i.getId() in enabled for i in scan)} of {len(scan)} SE pins on scan_en")

    lengths = []
    broken = []
    reached = set()
    for chain in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        count = 0
        last = None
        while True:
            loads = [t for t in through_buffers(net, set()) if t.getMTerm().getName() == "SI"]
            if len(loads) != 1 or loads[0].getInst().getId() in reached:
                break
            last = loads[0].getInst()
            reached.add(last.getId())
            count += 1
            net = last.findITerm("QN").getNet()
            if net is None:
                break
        ends = net is not None and reaches_port(net, f"scan_out[{chain}]", set())
        if not ends:
            broken.append(chain)
        lengths.append(count)
    stitched = sum(lengths) == len(scan) and not broken
    report.check("scan chains", stitched and max(lengths) - min(lengths) <= 1,
                 f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {len(scan)}"
                 f" flops reached" + (f", chains {broken} do not reach their scan_out" if broken else ""))


def check_padding(report, block):
    padded_masters = set()
    cells_by_row = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if len(signal_mterms(master)) >= 5 and master.getType() == "CORE":
            padded_masters.add(master.getName())
        box = inst.getBBox()
        cells_by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    site = list(block.getRows())[0].getSite().getWidth()
    tight = []
    for cells in cells_by_row.values():
        cells.sort(key=lambda c: c[0])
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            padded = left[2].getMaster().getName() in padded_masters or right[2].getMaster().getName() in padded_masters
            if padded and gap < site:
                tight.append(f"{left[2].getName()} | {right[2].getName()}")
    report.check("padding", not tight,
                 f"{len(tight)} padded cells closer than one site to a neighbour"
                 + (f", e.g. {tight[0]}" if tight else "") + f" ({len(padded_masters)} padded masters in use)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--core-file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=("global", "detailed"), required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()
    settings = make_settings(args.config)
    report = Report()

    check_outline(report, block, args.core_file, settings, um)
    check_macros(report, block, settings, um, args.stage)
    check_pins(report, block, settings, um)
    check_layers(report, block, settings, tech)
    check_reservation(report, block, tech)
    check_supplies(report, block)
    check_scan(report, block, args.stage)
    if args.stage == "detailed":
        check_padding(report, block)

    print(f"{report.failures} failed" if report.failures else "floorplan checks passed")
    sys.exit(1 if report.failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_floorplan could not run: {error!r}")
    sys.exit(2)
