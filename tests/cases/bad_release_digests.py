#!/usr/bin/env python3
"""Copies of a build's release files with planted changes, for make release-digests-bad"""
import argparse
import os
import re
import shutil
import struct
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


def flip_coordinate(path):
    data = bytearray(open(path, "rb").read())
    xy = [position for position, length, kind in records(data) if kind == XY]
    position = xy[len(xy) // 2]
    data[position + 7] ^= 1
    open(path, "wb").write(data)
    print(f"{path}: bit 0 of byte {position + 7} flipped, in the XY record at byte {position}")


def new_dates(path):
    data = bytearray(open(path, "rb").read())
    count = 0
    for position, length, kind in records(data):
        if kind in DATED:
            data[position + 4:position + 28] = struct.pack(">12h", 2031, 1, 2, 3, 4, 5, 2031, 1, 2, 3, 4, 5)
            count += 1
    open(path, "wb").write(data)
    print(f"{path}: dates of {count} BGNLIB and BGNSTR records set to 2031-01-02 03:04:05")


def swap_gate(path):
    text = open(path).read()
    match = re.search(r"^(\s+)AND2x2_ASAP7_75t_R (\S+) \(", text, re.MULTILINE)
    text = text[:match.start()] + f"{match.group(1)}OR2x2_ASAP7_75t_R {match.group(2)} (" + text[match.end():]
    open(path, "w").write(text)
    print(f"{path}: gate {match.group(2)} changed from AND2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_R")


def move_sources(path):
    def move(match):
        places = [re.sub(r"^.*/", "/home/other/clone/", place) for place in match.group(1).split("|")]
        return f'(* src = "{"|".join(places)}" *)'
    text, count = re.subn(r'\(\* src = "([^"]*)" \*\)', move, open(path).read())
    open(path, "w").write(text)
    print(f"{path}: {count} source attributes moved to the folder /home/other/clone")


# pcs_port gets two real changes, which the comparison must name. pcs_top gets
# only what differs between machines, which it must pass.
CHANGES = {
    ("pcs_port", "6_final.gds"): flip_coordinate,
    ("pcs_port", "1_2_yosys.v"): swap_gate,
    ("pcs_top", "6_final.gds"): new_dates,
    ("pcs_top", "1_2_yosys.v"): move_sources,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="the build's flow folder")
    parser.add_argument("--out", required=True, help="flow folder of the copies")
    args = parser.parse_args()
    for level, names in FILES.items():
        source = os.path.join(args.work, "results", "asap7", level, "base")
        target = os.path.join(args.out, "results", "asap7", level, "base")
        os.makedirs(target, exist_ok=True)
        for name in names:
            if (level, name) in CHANGES:
                shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
                CHANGES[(level, name)](os.path.join(target, name))
            else:
                os.symlink(os.path.realpath(os.path.join(source, name)), os.path.join(target, name))


if __name__ == "__main__":
    main()
