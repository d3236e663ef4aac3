#!/usr/bin/env python3
"""Every level that this checkout records or configures is one that its make signoff signs off.

The levels signed off are the names passed to signoff_level in the make signoff
driver. Each must have its configuration signoff/NAME.toml and its figures in
the record of the sign-off command (runs/signoff.csv), and neither the record
nor the configurations may name any other level. A level of an earlier release
is signed off at that release's commit, so its configuration and figures are
not kept here.
"""
import argparse
import csv
import glob
import os
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL levels: {message}")
    return 1


def signed_off(driver):
    """Levels that the driver signs off, from its calls of signoff_level."""
    levels = []
    with open(driver) as source:
        for number, line in enumerate(source, start=1):
            code = line.split("#", 1)[0]
            if re.match(r"\s*signoff_level\s*\(\)", code):
                continue
            for match in re.finditer(r"\bsignoff_level\b(\s+(\S+))?", code):
                name = match.group(2)
                if name is None or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_-]*", name):
                    raise ValueError(f"{driver} line {number}: unparsed call of signoff_level: {line.strip()}")
                levels.append(name)
    return levels


def recorded(table):
    """Level names of the sign-off command's figures."""
    with open(table, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise ValueError(f"{table} does not begin with the header name,figure,value")
    names = set()
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not row[0] or not row[1]:
            raise ValueError(f"{table} line {number}: unparsed row {','.join(row)}")
        names.add(row[0])
    return names


def configured(folder):
    """Level names of the sign-off configurations (the locked limits files are not configurations)."""
    names = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.toml"))):
        if path.endswith(".limits.toml"):
            continue
        with open(path, "rb") as source:
            settings = tomllib.load(source)
        name = settings.get("name", os.path.basename(path)[: -len(".toml")])
        names[name] = path
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--driver", default="scripts/signoff.sh", help="the make signoff driver")
    parser.add_argument("--record", default="runs/signoff.csv", help="figures recorded by signoff run --record")
    parser.add_argument("--configs", default="signoff", help="folder of the sign-off configurations")
    args = parser.parse_args()

    try:
        levels = signed_off(args.driver)
        names = recorded(args.record)
        configs = configured(args.configs)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        return fail(str(error))
    if not levels:
        return fail(f"{args.driver} signs off no level (no call of signoff_level)")

    bad = 0
    for name in sorted(names - set(levels)):
        bad += fail(f"{args.record} records level {name}, which make signoff ({args.driver}) does not sign off")
    for name in sorted(set(configs) - set(levels)):
        bad += fail(f"{configs[name]} configures level {name}, which make signoff ({args.driver}) does not sign off")
    for name in levels:
        if name not in configs:
            bad += fail(f"make signoff signs off {name}, which has no configuration in {args.configs}/")
        if name not in names:
            bad += fail(f"make signoff signs off {name}, whose figures {args.record} does not record")
    if len(set(levels)) != len(levels):
        bad += fail(f"{args.driver} signs off a level twice: {' '.join(levels)}")
    if bad:
        return 1
    print(f"PASS levels: {' '.join(levels)} signed off by {args.driver}, recorded in {args.record} "
          f"and configured in {args.configs}/, and no other level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
