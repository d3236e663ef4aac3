"""Broken copies of the metal-only trial's database, on which the frozen check
or the wiring comparison must fail.

moved: the tie-low cell of bit 0's strap pair, whose output the trial left
open, moved one site east. unfilled: the fill cell nearest that pair removed.
trunk: the last path of the first FIXED net (by name) with more than one
path and no patch taken off, the rest of its wire written again as it was.
supply: the VDD segment nearest that pair removed.

Run as: openroad -python -exit tests/cases/bad_metal_trial.py --case moved|unfilled|trunk|supply --odb DB --out DB
"""

import argparse

import odb


def strap_cell(block, suffix):
    cells = [i for i in block.getInsts() if "revision_strap" in i.getName()
             and "gen_bit" in i.getName() and i.getName().replace("\\", "").endswith(f"[0].gen_pair.{suffix}")]
    if len(cells) != 1:
        raise SystemExit(f"{len(cells)} cells named gen_bit[0].gen_pair.{suffix}, one expected")
    return cells[0]


def move_tie_low(block):
    cell = strap_cell(block, "tie_low")
    site = block.getRows()[0].getSite().getWidth()
    status = cell.getPlacementStatus()
    cell.setDoNotTouch(False)
    cell.setPlacementStatus("PLACED")
    x, y = cell.getLocation()
    cell.setLocation(x + site, y)
    cell.setPlacementStatus(status)
    cell.setDoNotTouch(True)
    return f"{cell.getName()} moved one site ({site} dbu) east"


def remove_fill(block):
    pair = strap_cell(block, "tie_low").getBBox()
    fill = [i for i in block.getInsts() if i.getMaster().getType() == "CORE_SPACER"]
    if not fill:
        raise SystemExit("no fill cell (CORE SPACER) in the database")

    def distance(inst):
        box = inst.getBBox()
        return abs(box.xMin() - pair.xMin()) + abs(box.yMin() - pair.yMin())

    cell = min(fill, key=lambda i: (distance(i), i.getName()))
    what = f"{cell.getName()} ({cell.getMaster().getName()}) removed"
    odb.dbInst_destroy(cell)
    return what


# Opcodes of a wire, or None where it has one that the decoder can't hand to
# Python (RECT, RULE and virtual wires)
def wire_ops(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            ops.append((op, decoder.getLayer(), decoder.getWireType(),
                        decoder.getJunctionValue() if op != odb.dbWireDecoder.PATH else None))
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint_ext() if op == odb.dbWireDecoder.POINT_EXT else decoder.getPoint()
            ops.append((op, decoder.getJunctionId(), point))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append((op, decoder.getJunctionId(), decoder.getTechVia()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append((op, decoder.getJunctionId(), decoder.getVia()))
        elif op == odb.dbWireDecoder.ITERM:
            ops.append((op, decoder.getITerm()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append((op, decoder.getBTerm()))
        else:
            return None
        op = decoder.next()
    return ops


def write_wire(net, ops):
    odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    for entry in ops:
        op = entry[0]
        if op == odb.dbWireDecoder.PATH:
            encoder.newPath(entry[1], entry[2])
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[entry[3]], entry[2])
        elif op == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[entry[3]], entry[1], entry[2])
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            junctions[entry[1]] = encoder.addPoint(*entry[2])
        elif op == odb.dbWireDecoder.TECH_VIA:
            junctions[entry[1]] = encoder.addTechVia(entry[2])
        elif op == odb.dbWireDecoder.VIA:
            junctions[entry[1]] = encoder.addVia(entry[2])
        elif op == odb.dbWireDecoder.ITERM:
            encoder.addITerm(entry[1])
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(entry[1])
    encoder.end()


def cut_trunk(block):
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
    for net in sorted(block.getNets(), key=lambda n: n.getName()):
        if net.getWireType() != "FIXED" or net.getWire() is None:
            continue
        ops = wire_ops(net.getWire())
        paths = [index for index, entry in enumerate(ops or []) if entry[0] in starts]
        if len(paths) > 1:
            write_wire(net, ops[:paths[-1]])
            return (f"last of {len(paths)} paths of FIXED net {net.getName()} taken off "
                    f"({len(ops) - paths[-1]} of {len(ops)} opcodes)")
    raise SystemExit("no FIXED net with more than one path and no patch in the database")


def cut_supply(block):
    pair = strap_cell(block, "tie_low").getBBox()
    boxes = [box for swire in block.findNet("VDD").getSWires() for box in swire.getWires() if not box.isVia()]
    if not boxes:
        raise SystemExit("no VDD segment in the database")

    def distance(box):
        return abs(box.xMin() - pair.xMin()) + abs(box.yMin() - pair.yMin())

    box = min(boxes, key=lambda b: (distance(b), b.getTechLayer().getName(), b.xMin(), b.yMin()))
    what = (f"VDD segment on {box.getTechLayer().getName()} at ({box.xMin()} {box.yMin()}) "
            f"({box.xMax()} {box.yMax()}) removed")
    odb.dbSBox_destroy(box)
    return what


parser = argparse.ArgumentParser()
parser.add_argument("--case", choices=("moved", "unfilled", "trunk", "supply"), required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
cases = {"moved": move_tie_low, "unfilled": remove_fill, "trunk": cut_trunk, "supply": cut_supply}
what = cases[args.case](block)
odb.write_db(db, args.out)
print(f"{what} in {args.odb}; written to {args.out}")
