"""Copies of a routed level with hold buffers that hold_classes.py must not pass
over: BROKEN has one hold buffer that drives nothing and one on an undriven net,
UNPLACED has one hold buffer fed from a tie cell, which only the other class takes.

Run as: openroad -python -exit tests/cases/bad_hold_buffers.py --odb DB --broken DB --unplaced DB
"""

import argparse
import re

import odb

HOLD = re.compile(r"(^|/)hold\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--broken", required=True)
parser.add_argument("--unplaced", required=True)
args = parser.parse_args()


def pin(inst, direction):
    return next(iterm for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction)


def driver(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


# Hold buffers alone between a flip-flop and the next cell, so that a fault in one
# touches no other hold buffer
def lone_holds(block):
    found = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not HOLD.search(inst.getName()):
            continue
        before = pin(inst, "INPUT").getNet()
        after = pin(inst, "OUTPUT").getNet()
        source = driver(before)
        if source is None or not source.getMaster().isSequential() or HOLD.search(source.getName()):
            continue
        if any(HOLD.search(iterm.getInst().getName()) for iterm in after.getITerms() if iterm.isInputSignal()):
            continue
        found.append(inst)
    return found


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def move_input(inst, net):
    inst.setDoNotTouch(False)
    iterm = pin(inst, "INPUT")
    iterm.disconnect()
    iterm.connect(net)


db, block = load(args.odb)
silent, floating = lone_holds(block)[:2]
silent.setDoNotTouch(False)
pin(silent, "OUTPUT").disconnect()
move_input(floating, odb.dbNet_create(block, "hold_case_undriven"))
odb.write_db(db, args.broken)
print(f"{args.broken}: {silent.getName()} drives nothing, {floating.getName()} sits on hold_case_undriven")

db, block = load(args.odb)
tied = lone_holds(block)[0]
tie = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_TIEHIGH"
           and pin(inst, "OUTPUT").getNet() is not None)
move_input(tied, pin(tie, "OUTPUT").getNet())
odb.write_db(db, args.unplaced)
print(f"{args.unplaced}: {tied.getName()} fed from {tie.getName()}")
