#!/usr/bin/env python3
"""Worst setup and hold paths of a make signoff build, excerpted for runs/paths/RUN."""
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CHECKS = (("setup", "max", "SS", "slow"), ("hold", "min", "FF", "fast"))
ENDPOINTS = 5

SLACK = re.compile(r"^\s+(-?\d+\.(\d+))\s+slack \((MET|VIOLATED)\)\s*$")
PIN = re.compile(r"\s[\^v]\s(\S+)\s\(\S+\)\s*$")
NOISE = re.compile(r"^(Warning \d+:|\[WARNING STA-\d+\])")


class ReportError(Exception):
    pass


def parse(path, path_type, digits):
    """Paths of a report_checks report: startpoint, endpoint pin, group, slack and text."""
    if not os.path.isfile(path):
        raise ReportError("missing")
    with open(path) as report:
        lines = report.read().splitlines()

    paths = []
    block = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("Startpoint:"):
            if block is not None:
                raise ReportError(f"path at line {block['line']} ends before its slack line")
            block = {"line": number, "text": [], "start": line.split()[1]}
        if block is None:
            if line.strip() and not NOISE.match(line):
                raise ReportError(f"unparsed line {number}: {line.strip()[:80]}")
            continue
        block["text"].append(line)
        if line.startswith("Path Group:"):
            block["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            block["type"] = line.split(":", 1)[1].strip()
        elif line.rstrip().endswith("data arrival time") and "pin" not in block:
            match = PIN.search(block["text"][-2])
            if not match:
                raise ReportError(f"no endpoint pin before line {number}")
            block["pin"] = match.group(1)
        match = SLACK.match(line)
        if match:
            if len(match.group(2)) != digits:
                raise ReportError(f"slack at line {number} has {len(match.group(2))} decimals, {digits} expected")
            if block.get("type") != path_type:
                raise ReportError(f"path at line {block['line']} is of type {block.get('type')}, {path_type} expected")
            if "pin" not in block or "group" not in block:
                raise ReportError(f"path at line {block['line']} has no endpoint pin or path group")
            block["slack"] = float(match.group(1))
            paths.append(block)
            block = None
    if block is not None:
        raise ReportError(f"path at line {block['line']} ends before its slack line")
    if not paths:
        raise ReportError("no paths")
    return paths


def excerpt(path, path_type, digits, scale):
    """The five worst endpoints in ps, and the text of the worst path."""
    worst = {}
    for entry in parse(path, path_type, digits):
        if entry["pin"] not in worst or entry["slack"] < worst[entry["pin"]]["slack"]:
            worst[entry["pin"]] = entry
    ranked = sorted(worst.values(), key=lambda entry: entry["slack"])
    if len(ranked) < ENDPOINTS:
        raise ReportError(f"{len(ranked)} endpoints, at least {ENDPOINTS} expected")
    table = [(entry["slack"] * scale, entry["pin"], entry["group"], entry["start"]) for entry in ranked[:ENDPOINTS]]
    text = ranked[0]["text"]
    while text and not text[-1].strip():
        text.pop()
    return table, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--flat", default="build/flat/pcs_top/pcs_top")
    parser.add_argument("--out")
    parser.add_argument("--eco-flat", help="flat timing of revision 0x7B05; adds the ECO levels")
    args = parser.parse_args()
    out = args.out or os.path.join("runs/paths", args.run)

    # Sign-off reports are in ns to four places, the flat reports in ps to one.
    sections = []
    levels = ("pcs_port", "pcs_top") + (("pcs_port_eco", "pcs_top_eco") if args.eco_flat else ())
    flats = (("flat", args.flat),) + ((("flat_eco", args.eco_flat),) if args.eco_flat else ())
    for level in levels:
        for mode in MODES:
            for check, path_type, corner, _ in CHECKS:
                report = os.path.relpath(os.path.join(args.signoff, level, "timing", mode, corner, f"{check}.rpt"))
                sections.append((level, mode, check, corner, report, path_type, 4, 1000.0))
    for flat, folder_path in flats:
        for mode in MODES:
            for check, path_type, corner, folder in CHECKS:
                report = os.path.relpath(os.path.join(folder_path, mode, folder, f"{check}.rpt"))
                sections.append((flat, mode, check, corner, report, path_type, 1, 1.0))

    os.makedirs(out, exist_ok=True)
    for level, mode, check, corner, *_ in sections:
        stale = os.path.join(out, f"{level}_{mode}_{check}_{corner.lower()}.txt")
        if os.path.exists(stale):
            os.remove(stale)
    if os.path.exists(os.path.join(out, "summary.txt")):
        os.remove(os.path.join(out, "summary.txt"))
    failures = 0
    summary = []
    for level, mode, check, corner, report, path_type, digits, scale in sections:
        name = f"{level}_{mode}_{check}_{corner.lower()}.txt"
        try:
            table, text = excerpt(report, path_type, digits, scale)
        except ReportError as error:
            print(f"FAIL {level} {mode} {check} {corner}: {report}: {error}")
            failures += 1
            continue
        with open(os.path.join(out, name), "w") as target:
            target.write(f"# Written by scripts/worst_paths.py for run {args.run}: {level} {mode} {check} at {corner}, "
                         f"from {report}\n\n")
            target.write(f"{'slack_ps':>9}  {'group':<10}  {'endpoint':<64}  startpoint\n")
            for slack, pin, group, start in table:
                target.write(f"{slack:9.1f}  {group:<10}  {pin:<64}  {start}\n")
            target.write("\nWorst path\n\n")
            target.write("\n".join(text) + "\n")
        summary.append(f"{level:<12} {mode:<6} {check:<6} {corner:<3} {table[0][0]:9.1f}  {table[0][1]}")
        print(f"{name}: worst {table[0][0]:.1f} ps at {table[0][1]}")

    if failures:
        print(f"WORST PATHS FAIL: {failures} of {len(sections)} reports could not be excerpted")
        return 1
    with open(os.path.join(out, "summary.txt"), "w") as target:
        target.write(f"# Written by scripts/worst_paths.py for run {args.run}: worst slack of each excerpt\n\n")
        target.write(f"{'level':<12} {'mode':<6} {'check':<6} {'at':<3} {'slack_ps':>9}  endpoint\n")
        target.write("\n".join(summary) + "\n")

    print(f"WORST PATHS PASS: {len(sections)} excerpts in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
