"""Hold buffers of a routed database, and how many of them feed a scan input."""

import argparse
import re
import sys

import openroad

HOLD = re.compile(r"(^|/)hold\d+$")
PLAIN_BUFFER = re.compile(r"^BUFx")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    try:
        design.readDb(args.odb)
    except Exception as error:
        print("FAIL cannot read {}: {}".format(args.odb, error))
        return 1
    block = design.getBlock()
    if block is None:
        print("FAIL {} holds no block".format(args.odb))
        return 1

    # Each chain of hold buffers is followed to the pins it ends on. Plain buffers
    # that repair put after a hold buffer (wire3066 at the top) are followed too,
    # or their scan inputs would count as other.
    holds = {inst.getName(): inst for inst in block.getInsts() if HOLD.search(inst.getName())}
    scan = 0
    data = 0
    for name, inst in holds.items():
        ends = set()
        pending = [inst]
        seen = set()
        while pending:
            current = pending.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            net = None
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    net = iterm.getNet()
            if net is None:
                continue
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                ends.add("output port")
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                load = iterm.getInst()
                if load.getName() in holds or PLAIN_BUFFER.match(load.getMaster().getName()):
                    pending.append(load)
                else:
                    ends.add(iterm.getMTerm().getName())
        if not ends:
            print("FAIL hold buffer {} drives nothing".format(name))
            return 1
        if ends == {"SI"}:
            scan += 1
        else:
            data += 1
    print("HOLD_BUFFERS {} total {} scan_input {} other {}".format(args.level, len(holds), scan, data))
    return 0


if __name__ == "__main__":
    sys.exit(main())
