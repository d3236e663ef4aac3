"""Broken copies of a placed or routed level for check_spares.py to fail on.

corner: the spare group nearest the core's lower left corner removed, every
cell of it. faults: one spare NAND2 input left open, one XOR2 of another group
removed, and the TIEHI cell of the fourth strap pair moved 5 um west.

Run as: openroad -python -exit tests/cases/bad_spares.py --case corner|faults --odb DB --out DB
"""

import argparse
import collections
import re

import odb


def spare_groups(block):
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        match = re.match(r"^spare_(\d+)_", inst.getName())
        if match:
            groups[int(match.group(1))].append(inst)
    return groups


def release(inst):
    """Clear dont_touch on a cell and its nets, so that it can be changed."""
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)


def remove_corner_group(block, groups):
    core = block.getCoreArea()

    def corner_distance(cells):
        x = sum(c.getBBox().xMin() for c in cells) / len(cells)
        y = sum(c.getBBox().yMin() for c in cells) / len(cells)
        return x - core.xMin() + y - core.yMin()

    index = min(groups, key=lambda g: corner_distance(groups[g]))
    nets = {t.getNet().getName(): t.getNet() for inst in groups[index] for t in inst.getITerms()
            if t.getNet() is not None and t.getNet().getName().startswith(f"spare_{index:03d}_")}
    cells = len(groups[index])
    for inst in groups[index]:
        release(inst)
    for inst in groups[index]:
        odb.dbInst_destroy(inst)
    for net in nets.values():
        odb.dbNet_destroy(net)
    return f"removed spare group {index} ({cells} cells, {len(nets)} nets)"


def plant_faults(block, groups):
    first, second = sorted(groups)[1:3]
    nand = next(c for c in sorted(groups[first], key=lambda c: c.getName()) if c.getMaster().getName().startswith("NAND2"))
    release(nand)
    nand.findITerm("A").disconnect()
    xor = next(c for c in sorted(groups[second], key=lambda c: c.getName()) if c.getMaster().getName().startswith("XOR2"))
    removed = xor.getName()
    release(xor)
    odb.dbInst_destroy(xor)
    straps = sorted((i for i in block.getInsts() if "revision_strap" in i.getName()
                     and i.getMaster().getName() == "TIEHIx1_ASAP7_75t_R"), key=lambda i: i.getName())
    if len(straps) < 4:
        raise SystemExit("fewer than four revision strap pairs to move one of")
    strap = straps[3]
    strap.setPlacementStatus("PLACED")
    x, y = strap.getLocation()
    strap.setLocation(x - 5 * block.getDbUnitsPerMicron(), y)
    strap.setPlacementStatus("FIRM")
    return f"{nand.getName()}/A left open, {removed} removed, {strap.getName()} moved 5 um west"


parser = argparse.ArgumentParser()
parser.add_argument("--case", choices=("corner", "faults"), required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
groups = spare_groups(block)
if len(groups) < 3:
    raise SystemExit(f"fewer than three spare groups in {args.odb}")
what = remove_corner_group(block, groups) if args.case == "corner" else plant_faults(block, groups)
odb.write_db(db, args.out)
print(f"{what} from {args.odb}; written to {args.out}")
