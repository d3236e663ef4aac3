#!/usr/bin/env python3
"""Equivalence proofs of pcs_top mutants that depend on the module's neighbours.

Each case builds a wrapper with the original module and a mutated copy on the
same inputs, states what the neighbouring logic guarantees as assumptions,
and asks PDR (SymbiYosys, abc pdr) to prove that every output the neighbours
use agrees, from a reset in the first cycle and a start of zeros. Macros are
cut out: their read data is a free input. Each control case drops one
assumption or widens one comparison, and must give a counterexample.

    python3 tests/formal/prove_top_mutants.py [CASE ...] [--build DIR]
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# The ring's and the packet buffer's macros become a read-data input
RING_CUT = [(r"  sram_2p_64x64 u_sram \(.*?\);\n", "  assign rd_data = sram_rd_data;\n"),
            (r"  output logic \[2:0\]\[7:0\] corr_in\n\);",
             "  output logic [2:0][7:0] corr_in,\n  input  logic [63:0]     sram_rd_data\n);")]
BUFFER_CUT = [(r"  sram_2c_128x64 u_sram \(.*?\);\n", "  assign read_data = sram_rd_data;\n"),
              (r"  input  logic        fab_rx_ready\n\);",
               "  input  logic        fab_rx_ready,\n  input  logic [63:0] sram_rd_data\n);")]

RX_BOND = {
    "top": "rx_bond",
    "files": ["rtl/common/pcs_pkg.sv"],
    "file": "rtl/port/rx_bond.sv",
    "clock": "clk",
    "types": {"blk_kind": "pcs_pkg::block_kind_t [1:0]"},
    "edits": [("        verdict_seen <= 2'b00;\n        verdict_failed <= 2'b00;\n        block_failed <= 1'b0;\n"
               "        pair_done <= 1'b0;\n      end else begin\n        verdict_seen <= verdict_now;",
               "        verdict_seen <= 2'b01;\n        verdict_failed <= 2'b00;\n        block_failed <= 1'b0;\n"
               "        pair_done <= 1'b0;\n      end else begin\n        verdict_seen <= {verdict_now[1], 1'b1};")],
}

CHIEN = {
    "top": "rs_chien_forney",
    "files": ["rtl/common/pcs_pkg.sv"],
    "file": "rtl/port/rs_chien_forney.sv",
    "clock": "clk",
    "windowed": {"root_count": "even"},
    "extra": ["  // updates of root_count since group_first, odd or even",
              "  logic odd = 1'b0;",
              "  always @(posedge clk) odd <= group_first ? 1'b1 : !odd;",
              "  logic even;",
              "  assign even = !odd;"],
}


def chien_edit(position):
    return [("      group_roots = group_roots + {1'b0, root[i]};",
             "      group_roots = ((i == {}) ? (group_roots ^ 2'b10) : group_roots) + {{1'b0, root[i]}};"
             .format(position))]


BUFFER = {
    "top": "rx_packet_buffer",
    "files": ["rtl/common/pcs_pkg.sv", "rtl/top/gray_pointer.sv", "rtl/top/gray_pointer_sync.sv",
              "rtl/common/sync_2ff.sv"],
    "file": "rtl/top/rx_packet_buffer.sv",
    "clock": "fab_clk",
    "cut": BUFFER_CUT,
    "reset": "!fab_running",
    "internal": ["issue", "read_binary"],
}

BUFFER_LENGTH = ["  // the receive framing writes no header longer than 32 words",
                 "  always @(*) if (u_original.load && u_original.expect_header) assume (sram_rd_data[55:48] <= 8'd32);"]

RING = {
    "top": "rx_ring",
    "files": ["tests/formal/clock_gate_transparent.sv"],
    "file": "rtl/port/rx_ring.sv",
    "clock": "clk",
    "cut": RING_CUT,
    "reset": "rst",
    "internal": ["wr_en", "wr_addr", "wr_data", "rd_en", "rd_addr"],
    "edits": [("        if (step == 7'd68) begin", "        if (1'b0) begin")],
    "extra": ["  // rx_lane starts no pass inside one",
              "  always @(*) assume (!(read_begin && u_original.reading));",
              "  // the decoder takes group g in step 4 + g, the last one after the pass",
              "  logic after_last = 1'b0;",
              "  always @(posedge clk) after_last <= u_original.reading && (u_original.step == 7'd68);",
              "  logic in_use;",
              "  assign in_use = (u_original.reading && (u_original.step >= 7'd4)) || after_last;"],
}

CASES = {
    # rx_bond: lane 0's 'verdict seen' stuck at 1. Both lanes' verdicts
    # come in the same cycle, because both lanes start a pass on the same
    # read_start (rx_lane asserts that a codeword waits on each) with the
    # same reset, and each gives its verdict at a fixed step of the pass.
    "2": dict(RX_BOND, expect="proved",
              extra=["  always @(*) assume (verdict_valid[0] == verdict_valid[1]);"]),
    "2-control": dict(RX_BOND, expect="disproved", extra=[]),

    # rs_chien_forney: bit 1 of one partial root sum inverted adds 2 to each
    # group's count. rs_decoder reads root_count only in the cycle after a
    # pass's last group, 66 gated-clock updates after group_first.
    "15": dict(CHIEN, edits=chien_edit(0), expect="proved"),
    "15-second": dict(CHIEN, edits=chien_edit(1), expect="proved"),
    "15-third": dict(CHIEN, edits=chien_edit(2), expect="proved"),
    "15-control": dict(CHIEN, edits=chien_edit(0), windowed={}, expect="disproved"),
    "15-control-bit0": dict(CHIEN, expect="disproved",
                            edits=[("      group_roots = group_roots + {1'b0, root[i]};",
                                    "      group_roots = ((i == 0) ? (group_roots ^ 2'b01) : group_roots) + {1'b0, root[i]};")]),

    # rx_packet_buffer: bit 5 of the reload value stuck at 0. Stuck on the
    # header branch alone, a 32-word packet would not end on its last word.
    "22": dict(BUFFER, expect="proved", extra=BUFFER_LENGTH,
               edits=[("        remaining <= expect_header ? read_data[53:48] : remaining - 6'd1;",
                       "        remaining <= (expect_header ? read_data[53:48] : remaining - 6'd1) & 6'b011111;")]),
    "22-header": dict(BUFFER, expect="disproved", extra=BUFFER_LENGTH,
                      edits=[("        remaining <= expect_header ? read_data[53:48] : remaining - 6'd1;",
                              "        remaining <= expect_header ? (read_data[53:48] & 6'b011111) : remaining - 6'd1;")]),
    "22-control": dict(BUFFER, expect="disproved", extra=[],
                       edits=[("        remaining <= expect_header ? read_data[53:48] : remaining - 6'd1;",
                               "        remaining <= (expect_header ? read_data[53:48] : remaining - 6'd1) & 6'b011111;")]),

    # rx_ring: the read pass never ends by itself. The SRAM pins stay as they
    # are, and corr_in differs only in cycles the decoder does not take.
    "109": dict(RING, expect="proved", windowed={"corr_in": "in_use"}),
    "109-control": dict(RING, expect="disproved", windowed={}),
}


def run(command, log, cwd=ROOT, limit=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def change(text, old, new, regex, what):
    found = len(re.findall(old, text, re.S)) if regex else text.count(old)
    if found != 1:
        raise ValueError("{}: the text to change is found {} times".format(what, found))
    return re.sub(old, lambda match: new, text, flags=re.S) if regex else text.replace(old, new)


# The modules' own assertions are left out, so that only the wrapper's are proved
def without_assertions(path):
    kept = []
    with open(os.path.join(ROOT, path)) as source:
        for line in source:
            if re.match(r"\s*assert\b", line):
                if not line.rstrip().endswith(";"):
                    raise ValueError("{}: an assertion over several lines".format(path))
                continue
            kept.append(line)
    return "".join(kept)


def dependencies(case, build):
    files = []
    for path in case["files"]:
        copy = os.path.join(build, os.path.basename(path))
        with open(copy, "w") as out:
            out.write(without_assertions(path))
        files.append(copy)
    return files


def copies(case, build):
    text = without_assertions(case["file"])
    for old, new in case.get("cut", []):
        text = change(text, old, new, True, case["file"])
    original = os.path.join(build, "original.sv")
    with open(original, "w") as out:
        out.write(text)
    for old, new in case["edits"]:
        text = change(text, old, new, False, case["file"])
    text = change(text, r"\bmodule {}\b".format(case["top"]), "module {}_mutant".format(case["top"]), True,
                  case["file"])
    mutant = os.path.join(build, "mutant.sv")
    with open(mutant, "w") as out:
        out.write(text)
    return original, mutant


def ports(case, build, files):
    script = "read_slang --top {} {}; write_json {}/ports.json".format(
        case["top"], " ".join(files), build)
    if run(["yosys", "-q", "-p", script], build + "/ports.log") != 0:
        raise ValueError("elaboration of the original failed, see ports.log")
    with open(build + "/ports.json") as data:
        module = json.load(data)["modules"][case["top"]]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def wrapper(case, port_list):
    types = case.get("types", {})
    clock = case["clock"]
    inputs = [p for p in port_list if p[1] == "input"]
    outputs = [p for p in port_list if p[1] == "output"]

    def declared(name, width):
        return types.get(name, "logic [{}:0]".format(width - 1))

    lines = ["module proof_top ("]
    lines.append(",\n".join("  input {} {}".format(declared(n, w), n) for n, _, w in inputs))
    lines.append(");")
    for name, _, width in outputs:
        lines.append("  {0} original_{1};\n  {0} mutant_{1};".format(declared(name, width), name))
    for label, module in (("u_original", case["top"]), ("u_mutant", case["top"] + "_mutant")):
        prefix = "original_" if label == "u_original" else "mutant_"
        connections = ["    .{0}({0})".format(n) for n, _, _ in inputs]
        connections += ["    .{0}({1}{0})".format(n, prefix) for n, _, _ in outputs]
        lines.append("  {} {} (\n{}\n  );".format(module, label, ",\n".join(connections)))
    lines.append("  logic first = 1'b1;")
    lines.append("  always @(posedge {}) first <= 1'b0;".format(clock))
    if case.get("reset"):
        lines.append("  always @(*) if (first) assume ({});".format(case["reset"]))
    lines.extend(case.get("extra", []))
    windowed = case.get("windowed", {})
    checks = []
    for name, _, _ in outputs:
        if name in windowed:
            checks.append("    if ({0}) assert (original_{1} == mutant_{1});".format(windowed[name], name))
        else:
            checks.append("    assert (original_{0} == mutant_{0});".format(name))
    for name in case.get("internal", []):
        checks.append("    assert (u_original.{0} == u_mutant.{0});".format(name))
    lines.append("  always @(*) if (!first) begin\n{}\n  end".format("\n".join(checks)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(name, case, build, limit):
    build = os.path.join(build, name)
    os.makedirs(build, exist_ok=True)
    try:
        original, mutant = copies(case, build)
        files = dependencies(case, build) + [original]
        port_list = ports(case, build, files)
    except ValueError as error:
        return "error", str(error)
    with open(build + "/proof_top.sv", "w") as out:
        out.write(wrapper(case, port_list))

    sources = files + [mutant, build + "/proof_top.sv"]
    with open(build + "/proof.sby", "w") as out:
        out.write("[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n")
        out.write("read_slang --top proof_top {}\n".format(" ".join(os.path.basename(f) for f in sources)))
        out.write("prep -top proof_top\nsetundef -undriven -init -zero\n\n[files]\n")
        out.write("\n".join(sources) + "\n")

    start = time.time()
    status = run(["sby", "-f", "proof.sby"], build + "/sby.log", cwd=build, limit=limit)
    seconds = time.time() - start
    if status is None:
        return "open", "no result within {} s".format(limit)
    with open(build + "/sby.log") as log:
        text = log.read()
    if "DONE (PASS" in text:
        return "proved", "PDR proved every compared output equal in {:.1f} s".format(seconds)
    match = re.search(r"failed assertion .* at (\S+) step (\d+)", text)
    if "DONE (FAIL" in text and match:
        return "disproved", "counterexample at step {}, {} ({:.1f} s)".format(match.group(2), match.group(1), seconds)
    return "error", "SymbiYosys ended without a verdict, see {}/sby.log".format(build)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "/tmp/gemsbok-top-mutant-proofs"))
    parser.add_argument("--limit", type=int, default=900, help="seconds per proof")
    args = parser.parse_args()

    failed = 0
    for name in args.cases:
        if name not in CASES:
            print("FAIL {}: no such case".format(name))
            failed = 1
            continue
        verdict, detail = prove(name, CASES[name], os.path.abspath(args.build), args.limit)
        ok = verdict == CASES[name]["expect"]
        print("{} {}: {}, expected {}: {}".format("PASS" if ok else "FAIL", name, verdict, CASES[name]["expect"],
                                                 detail), flush=True)
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
