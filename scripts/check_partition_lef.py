"""M6 and M7 of the partition's LEF abstract against its routed database."""

import argparse
import bisect
import collections
import sys

import odb
import openroad

GEOMETRY = ("LAYER", "RECT")
MACRO_STATEMENTS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "OBS", "END", "PROPERTY")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "PORT", "END")
BLOCKS = ("UNITS", "MACRO", "PIN", "PORT", "OBS")


class LefError(Exception):
    pass


def statements(path):
    """(line number, words) of each statement. The writer puts one statement on a line, so a
    line that opens no block, ends none and has no semicolon is refused rather than guessed at."""
    found = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            if not text.endswith(";") and words[0] not in BLOCKS + ("END",):
                raise LefError(f"line {number}: statement without a semicolon: {text}")
            found.append((number, words))
    return found


def read_lef(path, macro_name):
    """Size, database units and the shapes of one macro: {layer: [(x0, y0, x1, y1, owner)]} in microns."""
    size = None
    units = None
    shapes = collections.defaultdict(list)
    stack = []
    layer = None
    owner = None
    for number, words in statements(path):
        keyword = words[0]
        context = stack[-1] if stack else None
        if keyword == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise LefError(f"line {number}: END without a block")
            stack.pop()
            layer = None
            continue
        if context is None:
            if keyword == "UNITS":
                stack.append("UNITS")
            elif keyword == "MACRO":
                stack.append("MACRO" if words[1] == macro_name else "OTHER")
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                raise LefError(f"line {number}: unexpected statement {keyword}")
        elif context == "UNITS":
            if keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
        elif context == "OTHER":
            if keyword in ("PIN", "OBS", "PORT"):
                stack.append("OTHER")
        elif context == "MACRO":
            if keyword not in MACRO_STATEMENTS:
                raise LefError(f"line {number}: unparsed macro statement {keyword}")
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise LefError(f"line {number}: ORIGIN {words[1]} {words[2]} is not handled")
            elif keyword == "PIN":
                stack.append("PIN")
                owner = f"pin {words[1]}"
            elif keyword == "OBS":
                stack.append("GEOMETRY")
                owner = "OBS"
        elif context == "PIN":
            if keyword not in PIN_STATEMENTS:
                raise LefError(f"line {number}: unparsed pin statement {keyword}")
            if keyword == "PORT":
                stack.append("GEOMETRY")
        elif context == "GEOMETRY":
            if keyword not in GEOMETRY:
                raise LefError(f"line {number}: unparsed geometry statement {keyword} ({owner})")
            if keyword == "LAYER":
                layer = words[1]
            elif layer is None:
                raise LefError(f"line {number}: RECT before any LAYER ({owner})")
            else:
                if len(words) != 5:
                    raise LefError(f"line {number}: RECT with {len(words) - 1} numbers ({owner})")
                x0, y0, x1, y1 = map(float, words[1:])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), owner))
    if stack:
        raise LefError(f"the file ends inside {stack[-1]}")
    if size is None:
        raise LefError(f"no MACRO {macro_name} with a SIZE")
    if units is None:
        raise LefError("no DATABASE MICRONS in UNITS")
    return size, units, shapes


def pads(block, die, layer_name):
    """Boxes that the supply nets' vias put on a layer, relative to the die's lower left corner."""
    found = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer_name:
                        found[(x + shape.xMin() - die.xMin(), y + shape.yMin() - die.yMin(),
                               x + shape.xMax() - die.xMin(), y + shape.yMax() - die.yMin())] += 1
    return found


def report(name, count, status, detail):
    print(f"{name:<16} {count:>8}  {status:<5} {detail}", flush=True)
    return status == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True, help="the routed database that the abstract was written from")
    parser.add_argument("--macro", default="pcs_port")
    args = parser.parse_args()

    print(f"check_partition_lef {args.lef} against {args.odb}")
    size, lef_units, shapes = read_lef(args.lef, args.macro)
    session = openroad.Tech()
    design = openroad.Design(session)
    design.readDb(args.odb)
    block = design.getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if lef_units > dbu or dbu % lef_units:
        raise LefError(f"LEF units {lef_units} do not divide the database's {dbu}")

    def to_dbu(rect):
        return tuple(round(value * dbu) for value in rect[:4])

    passed = True

    # Outline
    outline = (die.dx(), die.dy())
    lef_outline = (round(size[0] * dbu), round(size[1] * dbu))
    passed &= report("outline", "-", "PASS" if outline == lef_outline else "FAIL",
                     f"LEF {size[0]:g} x {size[1]:g} um, database die {die.dx() / dbu:g} x {die.dy() / dbu:g} um")

    # Reserved M6 tracks
    # Every third track from the first, as reserve_m6.tcl blocks them in the partition. A shape
    # counts when it comes closer to a reserved track's centre than half a wire and one spacing.
    m6 = tech.findLayer("M6")
    grid = block.findTrackGrid(m6)
    tracks = sorted(grid.getGridY()) if grid is not None else []
    reserved = [y - die.yMin() for y in tracks[::3]]
    clearance = m6.getWidth() // 2 + m6.getSpacing()
    if not reserved:
        passed &= report("m6_reserved", "-", "FAIL", "no M6 track grid in the database")
    else:
        hits = []
        for rect in shapes.get("M6", []):
            _, y0, _, y1 = to_dbu(rect)
            index = bisect.bisect_left(reserved, y0 - clearance + 1)
            if index < len(reserved) and reserved[index] - clearance < y1:
                hits.append((rect, reserved[index]))
        detail = (f"{len(reserved)} reserved of {len(tracks)} M6 tracks (first {reserved[0] / dbu:.3f} um, every"
                  f" {(tracks[3] - tracks[0]) / dbu:.3f} um), {len(shapes.get('M6', []))} M6 shapes read, a shape"
                  f" counts within {clearance / dbu:.3f} um of a reserved track")
        if hits:
            rect, track = hits[0]
            detail += (f"; e.g. {rect[4]} RECT {' '.join(f'{v:.3f}' for v in rect[:4])} on the track at"
                       f" {track / dbu:.3f} um")
        passed &= report("m6_reserved", len(hits), "FAIL" if hits else "PASS", detail)

        # The partition's own M6 must stay under the abstract's M6 obstruction, or the top
        # could route into it. Every obstruction here spans the whole width, as written.
        spans = []
        for rect in shapes.get("M6", []):
            x0, y0, x1, y1 = to_dbu(rect)
            if rect[4] == "OBS" and x0 <= 0 and x1 >= die.dx():
                spans.append((y0, y1))
        merged = []
        for y0, y1 in sorted(spans):
            if merged and y0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], y1)
            else:
                merged.append([y0, y1])
        starts = [span[0] for span in merged]
        uncovered = []
        read = 0
        for net in block.getNets():
            boxes = wire_spans(net.getWire(), "M6")
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        _, y = box.getViaXY()
                        boxes += [(y + s.yMin(), y + s.yMax()) for s in via.getBoxes()
                                  if s.getTechLayer() is not None and s.getTechLayer().getName() == "M6"]
                    elif box.getTechLayer().getName() == "M6":
                        boxes.append((box.yMin(), box.yMax()))
            for y0, y1 in boxes:
                read += 1
                y0 -= die.yMin()
                y1 -= die.yMin()
                index = bisect.bisect_right(starts, y0) - 1
                if index < 0 or merged[index][1] < y1:
                    uncovered.append((net.getName(), y0, y1))
        detail = f"{read} M6 shapes of the partition's nets read, {len(merged)} obstruction bands"
        if uncovered:
            net, y0, y1 = uncovered[0]
            detail += f"; e.g. {net} from {y0 / dbu:.3f} to {y1 / dbu:.3f} um outside every band"
        passed &= report("m6_covered", len(uncovered), "FAIL" if uncovered else "PASS", detail)

    # M7 power via pads
    reference = pads(block, die, "M7")
    found = collections.Counter(to_dbu(rect) for rect in shapes.get("M7", []))
    owners = {to_dbu(rect): rect[4] for rect in shapes.get("M7", [])}
    sizes = {(x1 - x0, y1 - y0) for x0, y0, x1, y1 in reference}
    strays = list((found - reference).elements())
    missing = list((reference - found).elements())
    detail = (f"{sum(found.values())} M7 shapes read, {sum(reference.values())} M7 pads of the supply vias,"
              f" pad sizes {', '.join(f'{w / dbu:.3f} x {h / dbu:.3f}' for w, h in sorted(sizes))} um")
    if not reference:
        passed &= report("m7_pads", "-", "FAIL", "the database has no supply via with an M7 pad")
    else:
        if strays:
            x0, y0, x1, y1 = strays[0]
            kind = "pad size, no pad there" if (x1 - x0, y1 - y0) in sizes else "not of a pad size"
            detail += (f"; e.g. {owners[strays[0]]} RECT {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f}"
                       f" {y1 / dbu:.3f} ({kind})")
        passed &= report("m7_pads", len(strays), "FAIL" if strays else "PASS", detail)
        detail = "supply via pads on M7 that the LEF does not block, where the top could route into them"
        if missing:
            x0, y0, x1, y1 = missing[0]
            detail += f"; e.g. {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}"
        passed &= report("m7_pads_blocked", len(missing), "FAIL" if missing else "PASS", detail)

    print("PARTITION LEF PASS" if passed else "PARTITION LEF FAIL")
    sys.exit(0 if passed else 1)


def wire_spans(wire, layer_name):
    """Y extents of a routed net's segments and via pads on one layer."""
    spans = []
    if wire is None:
        return spans
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                _, y = shape.getViaXY()
                spans += [(y + b.yMin(), y + b.yMax()) for b in via.getBoxes()
                          if b.getTechLayer() is not None and b.getTechLayer().getName() == layer_name]
            elif shape.getTechLayer().getName() == layer_name:
                spans.append((shape.yMin(), shape.yMax()))
    return spans


try:
    main()
except SystemExit:
    raise
except LefError as error:
    print(f"FAIL check_partition_lef: {error}")
    print("PARTITION LEF FAIL")
    sys.exit(1)
except Exception as error:
    print(f"FAIL check_partition_lef could not run: {error!r}")
    print("PARTITION LEF FAIL")
    sys.exit(2)
