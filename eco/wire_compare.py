"""Wiring of an ECO database against its start, net by net.

Run with openroad -python. Every net whose wiring differs is listed with its
class (trunk for FIXED wiring, clock for other clock nets, signal) and the
layers on which its shapes differ. Nets the ECO took out (its eco_cells.txt)
are marked as routed again, any other as moved by the router. The check
fails if a trunk's wiring changed, if a routed-again net named by the ECO is
missing, or if a database cannot be read.
"""
import argparse
import sys

import odb


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_block(path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return chip.getBlock()


def encoding(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.count()))


def via_layers(via):
    return "+".join(sorted({box.getTechLayer().getName() for box in via.getBoxes()
                            if box.getTechLayer() is not None}))


def shapes(net):
    """Points and vias of a net's wiring, each with its layers."""
    wire = net.getWire()
    found = set()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = ""
    path = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            path += 1
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()) if opcode == odb.dbWireDecoder.POINT else tuple(decoder.getPoint_ext())
            found.add((layer, "", point[:2]))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer().getName()
            found.add((via_layers(via), via.getName(), path))
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layer = via.getTopLayer().getName()
            found.add((via_layers(via), via.getName(), path))
        elif opcode == odb.dbWireDecoder.RECT:
            found.add((layer, "rect", path))
    return found


def layers_changed(old, new):
    changed = set()
    for layer, via, box in old ^ new:
        changed.update(layer.split("+"))
    return changed


def net_class(net):
    if net.getWireType() == "FIXED":
        return "trunk"
    if net.getSigType() == "CLOCK":
        return "clock"
    return "signal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="start database")
    parser.add_argument("--eco", required=True, help="ECO database")
    parser.add_argument("--cells", help="the ECO's eco_cells.txt, naming the nets it routed again")
    args = parser.parse_args()

    expected = set()
    if args.cells:
        try:
            lines = open(args.cells).read().splitlines()
        except OSError as error:
            fail(f"cannot read {args.cells}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) == 2 and words[0] in ("changed", "taken_out"):
                expected.add(words[1])
            elif not words or words[0] not in ("flop", "gate"):
                fail(f"{args.cells} line {number} unparsed: {line}")

    base = read_block(args.base)
    eco = read_block(args.eco)
    base_nets = {net.getName(): net for net in base.getNets() if not net.isSpecial()}
    eco_nets = {net.getName(): net for net in eco.getNets() if not net.isSpecial()}

    rows = []
    masks = set()
    counts = {"trunk": 0, "clock": 0, "signal": 0}
    unexpected = 0
    for name in sorted(set(base_nets) | set(eco_nets)):
        old = base_nets.get(name)
        new = eco_nets.get(name)
        if old is not None and new is not None and encoding(old) == encoding(new):
            continue
        kind = net_class(new if new is not None else old)
        old_shapes = shapes(old) if old is not None else set()
        new_shapes = shapes(new) if new is not None else set()
        layers = layers_changed(old_shapes, new_shapes)
        if old is not None and new is not None and not layers:
            note = "encoding only"
        else:
            note = ""
        masks.update(layers)
        counts[kind] += 1
        routed = "routed again" if name in expected else "moved by the router"
        if name not in expected:
            unexpected += 1
        state = "new" if old is None else "removed" if new is None else "changed"
        rows.append((name, kind, state, routed, layers, note))

    for name, kind, state, routed, layers, note in rows:
        print(f"net {name} {kind} {state}, {routed}, layers {' '.join(sorted(layers)) or '-'} {note}".rstrip())
    missing = sorted(name for name in expected if name not in eco_nets)
    for name in missing:
        print(f"FAIL net {name} routed again by the ECO is not in {args.eco}")

    order = [layer.getName() for layer in eco.getTech().getLayers()]
    masks_text = " ".join(sorted(masks, key=lambda layer: order.index(layer) if layer in order else len(order)))
    print(f"masks changed: {masks_text or 'none'}")
    print(f"WIRES {len(rows)} nets changed: {counts['signal']} signal, {counts['clock']} clock, "
          f"{counts['trunk']} trunk; {len(rows) - unexpected} routed again, {unexpected} moved by the router")
    if counts["trunk"] or missing:
        print(f"WIRE CHECK FAIL: {counts['trunk']} trunk nets changed, {len(missing)} nets missing")
        return 1
    print("WIRE CHECK PASS: no trunk net changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
