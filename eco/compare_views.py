#!/usr/bin/env python3
"""Compare the partition's timing views of two builds: insertion and boundary arcs.

Usage: compare_views.py --base DIR --eco DIR [--insertion-ps 1.0] [--arc-ps 2.0]

Each corner's Liberty (pcs_port_CORNER.lib) and mean clock arrival
(pcs_port_CORNER_insertion.tcl) of the ECO build are read against the base
build's. Every delay and constraint value of every pin's timing groups must lie
within --arc-ps, the clock tree path arcs and the mean arrival within
--insertion-ps. Pins, groups and table sizes must match one to one.
"""

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def parse_liberty(path):
    """Values of each table, keyed by pin, timing group and table name."""
    text = open(path).read()
    if "time_unit                      : \"1ps\"" not in text:
        raise ValueError(f"{path}: time unit is not 1ps")
    arcs = {}
    pin = None
    group = None
    table = None
    depth = 0
    group_depth = None
    counts = {}
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            counts = {}
        if stripped.startswith("timing()"):
            group = {"related_pin": "", "timing_type": "combinational"}
            group_depth = depth
            group_lines = []
        if group is not None:
            for key in ("related_pin", "timing_type"):
                found = re.match(rf'{key}\s*:\s*"?([^";]+)"?\s*;', stripped)
                if found:
                    group[key] = found.group(1)
            found = re.match(r"(\w+)\(\w+\)\s*\{", stripped)
            if found and found.group(1) in TABLES:
                table = found.group(1)
            found = re.match(r'values\((.*)\)\s*;', stripped)
            if found and table:
                values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", found.group(1))]
                if not values:
                    raise ValueError(f"{path}:{number}: unparsed values line")
                key = (pin, group["related_pin"], group["timing_type"], table)
                index = counts.get(key, 0)
                counts[key] = index + 1
                arcs[key + (index,)] = values
                table = None
        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            group = None
    if not arcs:
        raise ValueError(f"{path}: no timing tables read")
    return arcs


def read_insertion(path, corner):
    text = open(path).read()
    match = re.search(rf"set partition_insertion\({corner}\)\s+(-?[\d.]+)", text)
    if not match:
        raise ValueError(f"{path}: no partition_insertion({corner})")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--insertion-ps", type=float, default=1.0)
    parser.add_argument("--arc-ps", type=float, default=2.0)
    args = parser.parse_args()

    failed = False
    print(f"{'corner':8} {'item':28} {'base':>10} {'eco':>10} {'change':>8} {'limit':>6}")
    for corner in CORNERS:
        try:
            base_mean = read_insertion(f"{args.base}/pcs_port_{corner}_insertion.tcl", corner)
            eco_mean = read_insertion(f"{args.eco}/pcs_port_{corner}_insertion.tcl", corner)
            base = parse_liberty(f"{args.base}/pcs_port_{corner}.lib")
            eco = parse_liberty(f"{args.eco}/pcs_port_{corner}.lib")
        except (OSError, ValueError) as error:
            print(f"FAIL {corner}: {error}")
            failed = True
            continue

        change = eco_mean - base_mean
        verdict = "pass" if abs(change) <= args.insertion_ps else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{corner:8} {'mean clock arrival':28} {base_mean:10.1f} {eco_mean:10.1f} {change:+8.2f} "
              f"{args.insertion_ps:6.1f} {verdict}")

        if set(base) != set(eco):
            missing = sorted(set(base) ^ set(eco))[:5]
            print(f"FAIL {corner}: the views' arcs differ in kind, for example {missing}")
            failed = True
            continue
        worst = {"clock tree path": (0.0, None), "boundary arc": (0.0, None)}
        for key, values in base.items():
            if len(values) != len(eco[key]):
                print(f"FAIL {corner}: table sizes differ at {key}")
                failed = True
                continue
            kind = "clock tree path" if "clock_tree_path" in key[2] else "boundary arc"
            for old, new in zip(values, eco[key]):
                if abs(new - old) > abs(worst[kind][0]):
                    worst[kind] = (new - old, key)
        for kind, limit in (("clock tree path", args.insertion_ps), ("boundary arc", args.arc_ps)):
            change, key = worst[kind]
            verdict = "pass" if abs(change) <= limit else "FAIL"
            failed |= verdict == "FAIL"
            where = f"{key[0]} {key[2]} {key[3]}" if key else "no change"
            print(f"{corner:8} {'worst ' + kind:28} {'':>10} {'':>10} {change:+8.2f} {limit:6.1f} {verdict} ({where})")

    print("VIEWS FAIL" if failed else "VIEWS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
