"""Broken copies of the partition's LEF abstract, one fault each, for check_partition_lef.py.

    python3 tests/cases/bad_partition_lef.py LEF OUT_DIR
"""
import os
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def obstruction_layers(lines):
    """Line index of each LAYER statement inside OBS, and the RECT lines under it."""
    layers = {}
    inside = False
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            current = words[1]
            layers[current] = (index, [])
        elif inside and current and RECT.match(line):
            layers[current][1].append(index)
    return layers


def write(path, lines):
    with open(path, "w") as lef:
        lef.writelines(lines)
    print(f"written {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    lines = open(source).readlines()
    layers = obstruction_layers(lines)
    if "M6" not in layers or "M7" not in layers:
        sys.exit("bad_partition_lef: the LEF has no M6 or no M7 obstruction")

    # A wire on a reserved track: the track is the centre of a gap between two M6 bands.
    m6_line, m6_rects = layers["M6"]
    bands = sorted(tuple(map(float, RECT.match(lines[i]).groups())) for i in m6_rects)
    gap_low, gap_high = bands[10][3], bands[11][1]
    track = (gap_low + gap_high) / 2
    planted = f"      RECT 40.000 {track - 0.016:.3f} 42.000 {track + 0.016:.3f} ;\n"
    write(os.path.join(out, "m6_on_track.lef"), lines[:m6_line + 1] + [planted] + lines[m6_line + 1:])
    print(f"  M6 wire across the reserved track at {track:.3f} um")

    # An M7 obstruction that is no via pad
    m7_line, _ = layers["M7"]
    planted = "      RECT 70.000 30.000 71.000 31.000 ;\n"
    write(os.path.join(out, "m7_not_pad.lef"), lines[:m7_line + 1] + [planted] + lines[m7_line + 1:])
    print("  1 x 1 um of M7 at (70, 30)")

    # The middle fifth of the M6 bands left out, which opens the partition's own
    # wiring to the top. A single band can lie over no partition wire.
    count = len(m6_rects)
    dropped = set(m6_rects[2 * count // 5:3 * count // 5])
    write(os.path.join(out, "m6_band_missing.lef"), [line for i, line in enumerate(lines) if i not in dropped])
    print(f"  {len(dropped)} of {count} M6 bands removed")


main()
