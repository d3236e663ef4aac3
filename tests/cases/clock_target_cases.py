"""Copies of a build's clock-target reports for make clock-targets-bad."""

import argparse
import os
import re
import shutil
import sys

LAYOUT = "pcs_port_layout.rpt"
BRANCHES = "pcs_port_branches.rpt"
PORT_HOLDS = "pcs_port_holds.txt"
TOP_HOLDS = "pcs_top_holds.txt"


class CaseError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CaseError(f"no report {path}; make clock-targets writes it")
    with open(path) as report:
        return report.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as report:
        report.write(text)


def replace(text, pattern, new, path):
    """Text with the one line that matches pattern rewritten by new."""
    changed, count = re.subn(pattern, new, text, flags=re.MULTILINE)
    if count != 1:
        raise CaseError(f"{path}: {count} lines match {pattern!r}, one expected")
    return changed


def at_target(reports, flat):
    """Every report with its figure set exactly at the target."""
    files = {name: read(os.path.join(reports, name)) for name in (LAYOUT, BRANCHES, PORT_HOLDS, TOP_HOLDS)}
    files["flat/result.txt"] = read(flat)
    files["flat/rc"] = read(os.path.join(os.path.dirname(flat), "rc"))

    # Insertion midway between 362.0 and 298.0 ps
    files[LAYOUT] = replace(files[LAYOUT], r"^(insertion_delay_pcs_clk +)\d+\.\dps", r"\g<1>362.0ps", LAYOUT)
    files[LAYOUT] = replace(files[LAYOUT], r"^(insertion_delay_pcs_clk .*mean early arrival )\d+\.\d ps",
                            r"\g<1>298.0 ps", LAYOUT)
    files[LAYOUT] = replace(files[LAYOUT], r"^(clock_skew_pcs_clk +)\d+\.\dps", r"\g<1>45.0ps", LAYOUT)
    files[BRANCHES] = replace(files[BRANCHES], r"^(BRANCH_SPREAD pcs_clk slow \d+ branches )\d+\.\d ps$",
                              r"\g<1>20.0 ps", BRANCHES)
    for name, total in ((PORT_HOLDS, 2100), (TOP_HOLDS, 4000)):
        found = re.search(r"^HOLD_BUFFERS \S+ total \d+ scan_input (\d+) other \d+$", files[name], re.MULTILINE)
        if found is None:
            raise CaseError(f"{name}: no HOLD_BUFFERS line")
        scan = int(found.group(1))
        files[name] = replace(files[name], r"^(HOLD_BUFFERS \S+ total )\d+( scan_input \d+ other )\d+$",
                              rf"\g<1>{total}\g<2>{total - scan}", name)
    files["flat/result.txt"] = replace(files["flat/result.txt"], r"^HOLD -?\d+\.\d ", "HOLD 4.8 ", "flat result.txt")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="reports folder of make clock-targets")
    parser.add_argument("--flat", required=True, help="flat timing result.txt, func mode, fast corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = at_target(args.reports, args.flat)
    cases = {"at_target": dict(base)}

    # Skew 0.1 ps past its target
    cases["skew"] = dict(base)
    cases["skew"][LAYOUT] = replace(base[LAYOUT], r"^(clock_skew_pcs_clk +)45\.0ps", r"\g<1>45.1ps", LAYOUT)

    # Layout report cut after the SLVT line, before the clock figures
    cases["truncated"] = dict(base)
    lines = base[LAYOUT].splitlines(keepends=True)
    cut = next((n for n, line in enumerate(lines) if line.startswith("slvt_share ")), None)
    if cut is None:
        raise CaseError(f"{LAYOUT}: no slvt_share line")
    cases["truncated"][LAYOUT] = "".join(lines[:cut + 1])

    # Hold count cut inside its figure line, as by an interrupted write
    cases["hold_cut"] = dict(base)
    cut = base[PORT_HOLDS].index("HOLD_BUFFERS pcs_port total ") + len("HOLD_BUFFERS pcs_port total 2")
    cases["hold_cut"][PORT_HOLDS] = base[PORT_HOLDS][:cut]

    # Flat timing never written
    cases["no_flat"] = {name: text for name, text in base.items() if name != "flat/result.txt"}

    shutil.rmtree(args.out, ignore_errors=True)
    for case, files in cases.items():
        for name, text in files.items():
            write(os.path.join(args.out, case, name), text)
        print(f"case {case}: {', '.join(sorted(files))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CaseError as error:
        print(f"FAIL clock_target_cases: {error}")
        sys.exit(1)
