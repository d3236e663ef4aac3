#!/usr/bin/env python3
"""Equivalence proofs of pcs_port mutants, original against mutated module."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

CASES = {
    # link_training: 'state != STATE_ACTIVE' stuck at 1 in the timeout
    "98": {
        "top": "link_training",
        "files": ["rtl/common/pcs_pkg.sv", "rtl/port/link_training.sv"],
        "file": "rtl/port/link_training.sv",
        "old": "assign timeout = (state != STATE_ACTIVE) && (train_timeout != 16'h0000)",
        "new": "assign timeout = 1'b1 && (train_timeout != 16'h0000)",
        "expect": "proved",
    },
    # Control: the zero guard of the same timeout stuck at 1 does show, so
    # the flow must find a counterexample for it
    "98-control": {
        "top": "link_training",
        "files": ["rtl/common/pcs_pkg.sv", "rtl/port/link_training.sv"],
        "file": "rtl/port/link_training.sv",
        "old": "assign timeout = (state != STATE_ACTIVE) && (train_timeout != 16'h0000)",
        "new": "assign timeout = (state != STATE_ACTIVE) && 1'b1",
        "expect": "disproved",
    },
}


def run(command, log, limit=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def elaborate(case, build, name, source_dir):
    files = [os.path.join(source_dir, f) if f == case["file"] else os.path.join(ROOT, f)
             for f in case["files"]]
    script = "; ".join([
        "read_slang --top {} --ignore-assertions {}".format(case["top"], " ".join(files)),
        "proc",
        "flatten",
        "chformal -remove",
        "opt_clean",
        "rename {} {}".format(case["top"], name),
        "write_rtlil {}/{}.il".format(build, name),
    ])
    return run(["yosys", "-q", "-p", script], "{}/{}.log".format(build, name))


def prove(name, case, build, limit):
    build = os.path.join(build, name)
    os.makedirs(os.path.join(build, "gate_src", os.path.dirname(case["file"])), exist_ok=True)

    # mutated copy of one file
    with open(os.path.join(ROOT, case["file"])) as source:
        text = source.read()
    if text.count(case["old"]) != 1:
        return "error", "the text to change is not found exactly once in " + case["file"]
    with open(os.path.join(build, "gate_src", case["file"]), "w") as copy:
        copy.write(text.replace(case["old"], case["new"]))

    if elaborate(case, build, "gold", ROOT) != 0:
        return "error", "elaboration of the original failed, see gold.log"
    if elaborate(case, build, "gate", os.path.join(build, "gate_src")) != 0:
        return "error", "elaboration of the mutant failed, see gate.log"

    # Miter from a start of zeros with every input free, as an AIG
    script = "; ".join([
        "read_rtlil {0}/gold.il; read_rtlil {0}/gate.il".format(build),
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "memory_map",
        "opt_clean",
        "setundef -undriven -zero",
        "setundef -zero -init",
        "techmap",
        "opt -fast",
        "dffunmap",
        "abc -g AND",
        "opt_clean",
        "write_aiger -zinit {}/miter.aig".format(build),
        "stat",
    ])
    if run(["yosys", "-p", script], build + "/miter.log") != 0:
        return "error", "miter build failed, see miter.log"

    start = time.time()
    status = run(["yosys-abc", "-c", "read_aiger {}/miter.aig; strash; pdr".format(build)],
                 build + "/pdr.log", limit)
    seconds = time.time() - start
    if status is None:
        return "open", "no result within {} s".format(limit)
    with open(build + "/pdr.log") as log:
        text = log.read()
    if re.search(r"Property proved", text):
        return "proved", "PDR proved the miter output constant 0 in {:.1f} s".format(seconds)
    match = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
    if match:
        return "disproved", "outputs differ in frame {} ({:.1f} s)".format(match.group(1), seconds)
    return "error", "PDR output not understood, see pdr.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "/tmp/gemsbok-mutant-proofs"))
    parser.add_argument("--limit", type=int, default=600, help="seconds per PDR run")
    args = parser.parse_args()

    failed = 0
    for name in args.cases:
        if name not in CASES:
            print("FAIL {}: no such case".format(name))
            failed = 1
            continue
        verdict, detail = prove(name, CASES[name], os.path.abspath(args.build), args.limit)
        ok = verdict == CASES[name]["expect"]
        print("{} {}: {}, expected {}: {}".format("PASS" if ok else "FAIL", name, verdict,
                                                 CASES[name]["expect"], detail))
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
