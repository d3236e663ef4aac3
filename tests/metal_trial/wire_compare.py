"""Wiring of the metal-only trial against its base, net by net.

Run as: openroad -python -exit tests/metal_trial/wire_compare.py --base DB --trial DB --rerouted LIST
LIST is the trial's rerouted_nets.txt ("strap NET" or "taken_out NET" a line).
Every net's wire shapes (layer and box of each segment, name and place of
each via) and special wiring are compared as sets. The layers of the strap
nets are reported, and every other net whose wiring changed is listed. It
fails when a FIXED or special net changed, or a strap net has no wiring.
"""

import argparse
import sys

import odb


def via_name(shape):
    via = shape.getTechVia()
    if via is None:
        via = shape.getVia() if hasattr(shape, "getVia") else shape.getBlockVia()
    return via.getName() if via is not None else "?"


def wire_shapes(net, path_iterator, path, path_shape):
    shapes = []
    wire = net.getWire()
    if wire is not None:
        path_iterator.begin(wire)
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    shapes.append(("via", via_name(shape), *shape.getViaXY()))
                else:
                    shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                   shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                shapes.append(("special via", via_name(box), *box.getViaXY(), box.getWireShapeType()))
            else:
                shapes.append(("special", box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax(), box.getWireShapeType()))
    return frozenset(shapes)


def wiring(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    path_iterator = odb.dbWirePathItr()
    wire_path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    nets = {}
    for net in block.getNets():
        nets[net.getName()] = {
            "type": net.getWireType(),
            "special": net.isSpecial(),
            "shapes": wire_shapes(net, path_iterator, wire_path, path_shape),
            "length": net.getWire().getLength() if net.getWire() is not None else 0,
        }
    return nets, block.getDbUnitsPerMicron()


def layers_of(shapes):
    metals = sorted({shape[0] for shape in shapes if shape[0] != "via"})
    vias = sorted({shape[1] for shape in shapes if shape[0] == "via"})
    return metals, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--trial", required=True)
    parser.add_argument("--rerouted", required=True)
    args = parser.parse_args()

    roles = {}
    try:
        with open(args.rerouted) as stream:
            for line in stream:
                if line.strip():
                    role, name = line.split(maxsplit=1)
                    roles.setdefault(name.strip(), role)
    except (OSError, ValueError) as error:
        print(f"WIRING FAIL: {args.rerouted} unreadable ({error})")
        return 1
    straps = [name for name, role in roles.items() if role == "strap"]
    if not straps:
        print(f"WIRING FAIL: no strap net in {args.rerouted}")
        return 1

    base, dbu = wiring(args.base)
    trial, _ = wiring(args.trial)
    problems = []

    # Strap nets, routed anew
    for name in straps:
        if name not in trial or not trial[name]["shapes"]:
            problems.append(f"strap net {name} has no wiring in the trial")
            continue
        metals, vias = layers_of(trial[name]["shapes"])
        print(f"Strap net {name}: layers {' '.join(metals)}, vias {' '.join(vias)}, "
              f"{trial[name]['length'] / dbu:.3f} um")

    # Every other net against the base
    changed = []
    for name in sorted(set(base) | set(trial)):
        if roles.get(name) == "strap":
            continue
        was, now = base.get(name), trial.get(name)
        if was is not None and now is not None and (was["shapes"], was["type"]) == (now["shapes"], now["type"]):
            continue
        record = was or now
        kind = "special" if record["special"] else record["type"]
        if was is None or now is None:
            what = "only in the trial" if was is None else "missing from the trial"
        else:
            gone = len(was["shapes"] - now["shapes"])
            new = len(now["shapes"] - was["shapes"])
            what = f"{gone} shapes gone, {new} new"
            if was["type"] != now["type"]:
                what += f", wire type {was['type']} to {now['type']}"
        cause = "taken out on DRT-1231" if name in roles else "not taken out"
        print(f"Wiring changed: {name} ({kind}, {cause}): {what}")
        changed.append(name)
        if kind in ("FIXED", "special") or (now is not None and now["type"] == "FIXED"):
            problems.append(f"{kind} net {name} changed its wiring")

    taken_out = sum(1 for role in roles.values() if role == "taken_out")
    print(f"Wiring: {len(base)} nets in the base, {len(straps)} strap nets routed again, "
          f"{taken_out} taken out, {len(changed)} other nets changed")
    for problem in problems:
        print(f"FAIL wiring {problem}")
    print("WIRING PASS" if not problems else f"WIRING FAIL: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
