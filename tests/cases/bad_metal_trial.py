"""Broken copies of the metal-only trial's database for the frozen check to fail on.

moved: the tie-low cell of bit 0's strap pair, whose output the trial left
open, moved one site east. unfilled: the fill cell nearest that pair removed.

Run as: openroad -python -exit tests/cases/bad_metal_trial.py --case moved|unfilled --odb DB --out DB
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


parser = argparse.ArgumentParser()
parser.add_argument("--case", choices=("moved", "unfilled"), required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
what = move_tie_low(block) if args.case == "moved" else remove_fill(block)
odb.write_db(db, args.out)
print(f"{what} in {args.odb}; written to {args.out}")
