"""Picture of a metal-only ECO: used spare cells, moved straps and rerouted wiring."""

import argparse
import os
import re
import struct
import sys
import zlib

import odb

BACKGROUND = (20, 20, 28)
ROW = (32, 32, 40)
CELL = (58, 58, 64)
MACRO = (70, 70, 88)
SPARE_GROUP = (120, 120, 130)
GATE = (0, 235, 235)
FLOP = (255, 140, 0)
STRAP = (255, 0, 255)
MOVED_NET = (255, 255, 255)
LAYER_COLOURS = {
    "M1": (150, 150, 150),
    "M2": (255, 70, 70),
    "M3": (70, 230, 70),
    "M4": (80, 150, 255),
    "M5": (255, 230, 40),
    "M6": (170, 100, 255),
}
OTHER_LAYER = (255, 200, 200)
SPARE_NAME = re.compile(r"^spare_(\d+)_")
WIRE_LINE = re.compile(r"^net (\S+) (\S+) (\S+), (routed again|moved by the router), layers (.*)$")
WIRE_SUMMARY = ("[", "masks changed:", "WIRES ", "WIRE CHECK ")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_cells(path):
    cells = {}
    changed = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) == 4 and words[0] == "flop":
            cells[words[2]] = ("flop", words[3])
        elif len(words) == 5 and words[0] == "gate":
            cells[words[3]] = ("gate", words[4])
        elif len(words) == 2 and words[0] == "changed":
            changed.append(words[1])
        elif len(words) == 2 and words[0] == "taken_out":
            pass
        elif words:
            fail(f"{path} line {number} unparsed: {line}")
    if not cells:
        fail(f"{path} names no spare cell")
    return cells, changed


def read_wires(path):
    nets = {}
    for number, line in enumerate(read_lines(path), 1):
        match = WIRE_LINE.match(line)
        if match:
            nets[match.group(1)] = match.group(4)
        elif line.strip() and not line.startswith(WIRE_SUMMARY):
            fail(f"{path} line {number} unparsed: {line}")
    if not nets:
        fail(f"{path} lists no net")
    return nets


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def wire_segments(net):
    """Segments (layer, x0, y0, x1, y1) between consecutive points of each path."""
    segments = []
    wire = net.getWire()
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if last is not None and layer is not None:
                segments.append((layer.getName(), last[0], last[1], point[0], point[1]))
            last = point[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            # A path leaves a via on whichever of its two layers it did not arrive on.
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = bottom if layer is not None and layer.getName() == top.getName() else top
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    args = parser.parse_args()

    cells, changed = read_cells(args.cells)
    wires = read_wires(args.wires)
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")

    # A file that is not a database aborts the reader without an exception, so
    # its header is checked first.
    with open(args.odb, "rb") as file:
        if file.read(8) != b"EHTABDAN":
            fail(f"{args.odb} is not an OpenDB database")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        fail(f"cannot read {args.odb}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {args.odb}")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Listed cells and nets
    for name, (kind, master) in sorted(cells.items()):
        inst = block.findInst(name)
        if inst is None:
            fail(f"{kind} {name} is not in {args.odb}")
        if inst.getMaster().getName() != master:
            fail(f"{kind} {name} is a {inst.getMaster().getName()}, not a {master}")
    for name in changed + sorted(wires):
        if block.findNet(name) is None:
            fail(f"net {name} is not in {args.odb}")

    # Picture frame
    die = block.getDieArea()
    if args.window:
        x0, y0, x1, y1 = (int(value * micron) for value in args.window)
    else:
        x0, y0, x1, y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    if x1 <= x0 or y1 <= y0:
        fail(f"empty window {args.window}")
    width = args.width
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour, outline=False):
        column0 = max(0, int((left - x0) * scale))
        column1 = min(width - 1, int((right - x0) * scale))
        line0 = max(0, height - 1 - int((top - y0) * scale))
        line1 = min(height - 1, height - 1 - int((bottom - y0) * scale))
        if column0 > column1 or line0 > line1:
            return
        span = bytes(colour) * (column1 - column0 + 1)
        for line in range(line0, line1 + 1):
            start = 3 * (line * width + column0)
            if outline and line not in (line0, line1):
                pixels[start:start + 3] = bytes(colour)
                pixels[start + len(span) - 3:start + len(span)] = bytes(colour)
            else:
                pixels[start:start + len(span)] = span

    # Dimmed partition
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), ROW)
    groups = {}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        master = inst.getMaster()
        if master.isBlock():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
            continue
        if master.getType() == "CORE":
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CELL)
        match = SPARE_NAME.match(inst.getName())
        if match:
            group = groups.setdefault(match.group(1), [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            group[:] = min(group[0], box.xMin()), min(group[1], box.yMin()), max(group[2], box.xMax()), max(group[3], box.yMax())

    # Marks a few pixels wider than the objects, so that they show at full view
    mark = 2 / scale
    for left, bottom, right, top in groups.values():
        fill(left - mark, bottom - mark, right + mark, top + mark, SPARE_GROUP, outline=True)

    # Wiring of the listed nets, lower layers first and the router's moves on top
    order = {layer.getName(): index for index, layer in enumerate(db.getTech().getLayers())}
    segments = []
    for name, state in wires.items():
        for layer, *points in wire_segments(block.findNet(name)):
            segments.append((state == "moved by the router", order.get(layer, 0), layer, points))
    half = max(0.5 / scale, 0.012 * micron)
    for moved, _, layer, (ax, ay, bx, by) in sorted(segments, key=lambda segment: segment[:2]):
        colour = MOVED_NET if moved else LAYER_COLOURS.get(layer, OTHER_LAYER)
        fill(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colour)

    # Used spare cells and the moved strap pair
    used = []
    for name, (kind, master) in cells.items():
        box = block.findInst(name).getBBox()
        used.append(box)
        fill(box.xMin() - mark / 2, box.yMin() - mark / 2, box.xMax() + mark / 2, box.yMax() + mark / 2,
             FLOP if kind == "flop" else GATE)
    changed_nets = set(changed)
    straps = []
    for inst in block.getInsts():
        if "revision_strap" not in inst.getName() or not inst.getMaster().getName().startswith("TIE"):
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getName() in changed_nets
               for iterm in inst.getITerms() if iterm.isOutputSignal()):
            straps.append(inst)
            box = inst.getBBox()
            used.append(box)
            fill(box.xMin() - 2 * mark, box.yMin() - 2 * mark, box.xMax() + 2 * mark, box.yMax() + 2 * mark, STRAP)

    try:
        write_png(args.out, width, height, pixels)
    except OSError as error:
        fail(f"cannot write {args.out}: {error}")

    # Text legend
    print(f"Wrote {args.out} ({width} x {height} px, {(x1 - x0) / micron:.1f} x {(y1 - y0) / micron:.1f} um)")
    print(f"  cells dark grey {CELL}, rows {ROW}, macros {MACRO}, spare groups outlined {SPARE_GROUP}")
    print(f"  used spare gates cyan {GATE}, used spare flop orange {FLOP}")
    print(f"  moved strap pair magenta {STRAP}: {', '.join(inst.getName() for inst in straps) or 'none'}")
    print("  nets routed again by layer: " + ", ".join(f"{layer} {colour}" for layer, colour in LAYER_COLOURS.items()))
    print(f"  nets moved by the router white {MOVED_NET}: "
          + (", ".join(name for name, state in sorted(wires.items()) if state == "moved by the router") or "none"))
    print(f"  {len(cells)} cells, {len(wires)} nets, {len(segments)} wire segments")
    extent = [min(box.xMin() for box in used), min(box.yMin() for box in used),
              max(box.xMax() for box in used), max(box.yMax() for box in used)]
    print("  used cells and straps within " + " ".join(f"{value / micron:.2f}" for value in extent) + " um")


main()
