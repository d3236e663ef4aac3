"""Verdict of the frozen check in a sign-off report.json, with its items and figures.

Run as: python3 tests/metal_trial/frozen_report.py REPORT ITEM...
It passes when the check passed, every ITEM is among its items and passed,
and cells_added, cells_moved and cells_removed are all 0.
"""

import json
import sys

ZERO_FIGURES = ("cells_added", "cells_moved", "cells_removed")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: frozen_report.py REPORT ITEM...")
    path, wanted = sys.argv[1], sys.argv[2:]
    problems = []

    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"]["frozen"]
        status = check["status"]
        items = {item["name"]: item for item in check["items"]}
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FROZEN FAIL: {path} unreadable ({type(error).__name__}: {error})")
        return 1

    print(f"frozen check: {status}")
    for name, item in items.items():
        print(f"  {item['status']:5} {name}: {item.get('text', '')[:300]}")
    print("figures: " + " ".join(f"{name}={value}" for name, value in figures.items()))

    if status != "pass":
        problems.append(f"check status {status}")
    for name in wanted:
        if name not in items:
            problems.append(f"item {name} missing")
        elif items[name]["status"] != "pass":
            problems.append(f"item {name} {items[name]['status']}")
    for name in ZERO_FIGURES:
        if name not in figures:
            problems.append(f"figure {name} missing")
        elif figures[name] != 0:
            problems.append(f"figure {name} = {figures[name]}")

    for problem in problems:
        print(f"FAIL frozen {problem}")
    print("FROZEN PASS" if not problems else f"FROZEN FAIL: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
