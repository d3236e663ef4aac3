#!/usr/bin/env python3
"""Copies of a build's release files with planted changes, for make release-digests-bad"""
import argparse
import os
import re
import shutil
import struct
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from release_digests import FILES  # noqa: E402

XY = 0x10
DATED = (0x01, 0x05)


def records(data):
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        yield position, length, kind
        if kind == 0x04:
            return
        position += length


def flip_coordinate(path, args):
    data = bytearray(open(path, "rb").read())
    xy = [position for position, length, kind in records(data) if kind == XY]
    position = xy[len(xy) // 2]
    data[position + 7] ^= 1
    open(path, "wb").write(data)
    print(f"{path}: bit 0 of byte {position + 7} flipped, in the XY record at byte {position}")


def new_dates(path, args):
    data = bytearray(open(path, "rb").read())
    count = 0
    for position, length, kind in records(data):
        if kind in DATED:
            data[position + 4:position + 28] = struct.pack(">12h", 2031, 1, 2, 3, 4, 5, 2031, 1, 2, 3, 4, 5)
            count += 1
    open(path, "wb").write(data)
    print(f"{path}: dates of {count} BGNLIB and BGNSTR records set to 2031-01-02 03:04:05")


def swap_gate(path, args):
    text = open(path).read()
    match = re.search(r"^(\s+)AND2x2_ASAP7_75t_R (\S+) \(", text, re.MULTILINE)
    text = text[:match.start()] + f"{match.group(1)}OR2x2_ASAP7_75t_R {match.group(2)} (" + text[match.end():]
    open(path, "w").write(text)
    print(f"{path}: gate {match.group(2)} changed from AND2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_R")


def move_sources(path, args):
    def move(match):
        places = [re.sub(r"^.*/", "/home/other/clone/", place) for place in match.group(1).split("|")]
        return f'(* src = "{"|".join(places)}" *)'
    text, count = re.subn(r'\(\* src = "([^"]*)" \*\)', move, open(path).read())
    open(path, "w").write(text)
    print(f"{path}: {count} source attributes moved to the folder /home/other/clone")


def move_cell(path, args):
    command = [args.openroad, "-python", "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.abspath(__file__), "move-cell", "--odb", path]
    done = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in done.stdout.splitlines() if line.startswith(path)]
    if done.returncode != 0 or len(lines) != 1:
        sys.exit(f"openroad exited with {done.returncode} moving a cell in {path}")
    print(lines[0])


def move_cell_in_database(path):
    """Runs inside openroad -python: the first placed logic cell by name moves one site east."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    site = block.getRows()[0].getSite().getWidth()
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().isCore() and not inst.getMaster().isFiller()
             and inst.getPlacementStatus() == "PLACED" and not inst.isDoNotTouch()]
    cell = min(cells, key=lambda inst: inst.getName())
    x, y = cell.getLocation()
    cell.setLocation(x + site, y)
    odb.write_db(database, path)
    print(f"{path}: cell {cell.getName()} ({cell.getMaster().getName()}) moved one site ({site} database units)"
          f" from ({x}, {y}) to ({x + site}, {y})")


# pcs_port gets three real changes, which the comparison must name. pcs_top
# gets only what differs between machines, which it must pass.
CHANGES = {
    ("pcs_port", "6_final.gds"): flip_coordinate,
    ("pcs_port", "1_2_yosys.v"): swap_gate,
    ("pcs_port", "6_final.odb"): move_cell,
    ("pcs_top", "6_final.gds"): new_dates,
    ("pcs_top", "1_2_yosys.v"): move_sources,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", nargs="?", default="plant", choices=["plant", "move-cell"])
    parser.add_argument("--work", help="the build's flow folder")
    parser.add_argument("--out", help="flow folder of the copies")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--odb", help="database of move-cell, which runs inside openroad -python")
    args = parser.parse_args()
    if args.action == "move-cell":
        move_cell_in_database(args.odb)
        return
    if not args.work or not args.out:
        parser.error("plant needs --work and --out")
    for level, names in FILES.items():
        source = os.path.join(args.work, "results", "asap7", level, "base")
        target = os.path.join(args.out, "results", "asap7", level, "base")
        os.makedirs(target, exist_ok=True)
        for name in names:
            if (level, name) in CHANGES:
                shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
                CHANGES[(level, name)](os.path.join(target, name), args)
            else:
                os.symlink(os.path.realpath(os.path.join(source, name)), os.path.join(target, name))


if __name__ == "__main__":
    main()
