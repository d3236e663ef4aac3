"""Clock-tree and hold targets of a build, judged from the project's own reports."""

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Reports in the reports folder
LAYOUT = "pcs_port_layout.rpt"
BRANCHES = "pcs_port_branches.rpt"
PORT_HOLDS = "pcs_port_holds.txt"
TOP_HOLDS = "pcs_top_holds.txt"

# Targets of the next release
TARGETS = {
    "insertion_delay_pcs_port": ("max", 330.0, "ps"),
    "clock_skew_pcs_port": ("max", 45.0, "ps"),
    "branch_spread_pcs_port": ("max", 20.0, "ps"),
    "hold_buffers_pcs_port": ("max", 2100, ""),
    "hold_buffers_pcs_top": ("max", 4000, ""),
    "flat_hold_ff": ("min", 4.8, "ps"),
}

NUMBER = r"(-?\d+\.\d)"
INSERTION_LINE = re.compile(rf"^insertion_delay_pcs_clk +{NUMBER}ps +- +INFO +mean late arrival over (\d+) .*"
                            rf"mean early arrival {NUMBER} ps, (\w+) corner ")
SKEW_LINE = re.compile(rf"^clock_skew_pcs_clk +{NUMBER}ps +- +INFO +spread of late arrivals")
BRANCH_LINE = re.compile(rf"^BRANCH pcs_clk \S+ (\d+) {NUMBER}$")
SPREAD_LINE = re.compile(rf"^BRANCH_SPREAD pcs_clk (\w+) (\d+) branches {NUMBER} ps$")
HOLD_COUNT_LINE = re.compile(r"^HOLD_BUFFERS (\S+) total (\d+) scan_input (\d+) other (\d+)$")
FLAT_HOLD_LINE = re.compile(rf"^HOLD {NUMBER} {NUMBER} (\d+)$")
FLAT_END_LINE = re.compile(rf"^HOLD_END {NUMBER} (\S+) (\S+)$")


class Judge:
    def __init__(self):
        self.problems = 0
        self.misses = 0
        self.figures = 0

    def problem(self, text):
        print(f"FAIL {text}", flush=True)
        self.problems += 1

    def figure(self, name, value, detail):
        sense, bound, unit = TARGETS[name]
        sign = "+" if sense == "min" else ""
        limit = f"{'<=' if sense == 'max' else '>='}{bound:{sign}g}{unit}"
        self.figures += 1
        if value is None:
            shown = "-"
            status = "FAIL"
            self.misses += 1
        else:
            shown = f"{value:{sign}.1f}{unit}" if unit else f"{value}"
            met = round(value, 3) <= bound if sense == "max" else round(value, 3) >= bound
            status = "PASS" if met else "FAIL"
            self.misses += 0 if met else 1
        print(f"{name:<26} {shown:>12} {limit:>10}  {status:<6} {detail}", flush=True)


def read_report(judge, path, keys):
    """The report's lines, and its lines that begin with one of keys, by key with their
    line numbers; None when the report is missing."""
    if not os.path.isfile(path):
        judge.problem(f"missing report {path}")
        return None, None
    with open(path, errors="replace") as report:
        lines = report.read().splitlines()
    found = {key: [] for key in keys}
    for number, line in enumerate(lines, 1):
        for key in keys:
            if line.split(" ", 1)[0] == key:
                found[key].append((number, line))
    return lines, found


def single(judge, path, found, key, pattern):
    """The match of the one line of a key, or None after a problem."""
    rows = found[key]
    if not rows:
        judge.problem(f"{path}: no {key} line")
        return None
    if len(rows) > 1:
        judge.problem(f"{path}: {len(rows)} {key} lines, lines {', '.join(str(n) for n, _ in rows)}")
        return None
    number, line = rows[0]
    match = pattern.match(line)
    if match is None:
        judge.problem(f"{path} line {number} unparsed: {line}")
    return match


def judge_layout(judge, path):
    lines, found = read_report(judge, path, ("check_layout", "insertion_delay_pcs_clk", "clock_skew_pcs_clk",
                                             "LAYOUT", "FAIL"))
    if lines is None:
        judge.figure("insertion_delay_pcs_port", None, f"no report {path}")
        judge.figure("clock_skew_pcs_port", None, f"no report {path}")
        return
    header = [line for _, line in found["check_layout"]]
    if not header or header[0].split()[1:2] != ["pcs_port"]:
        judge.problem(f"{path}: no 'check_layout pcs_port' line")
    for number, line in found["FAIL"]:
        judge.problem(f"{path} line {number}: {line}")
    if not any(line.startswith("LAYOUT CHECK ") for _, line in found["LAYOUT"]):
        judge.problem(f"{path}: ends before its LAYOUT CHECK line")

    # Each register's insertion is the midpoint of its early and late arrival, so
    # their mean over the registers is the midpoint of the two means. The means of
    # check_layout also count the two register files' clock pins, which sdc.tcl's
    # ::clock_arrival leaves out. On release 1.2's partition that moves the
    # midpoint by 0.001 ps, and the 0.1 ps rounding of the report by up to 0.05 ps.
    insertion = single(judge, path, found, "insertion_delay_pcs_clk", INSERTION_LINE)
    if insertion is not None and insertion.group(4) != "slow":
        judge.problem(f"{path}: insertion delay at the {insertion.group(4)} corner, slow expected")
        insertion = None
    if insertion is None:
        judge.figure("insertion_delay_pcs_port", None, f"no insertion_delay_pcs_clk figure in {path}")
    else:
        late, early = float(insertion.group(1)), float(insertion.group(3))
        judge.figure("insertion_delay_pcs_port", (late + early) / 2,
                     f"midpoint of mean late {late:.1f} and mean early {early:.1f} ps over {insertion.group(2)}"
                     f" flop and register-file clock pins, SS (check_layout)")

    skew = single(judge, path, found, "clock_skew_pcs_clk", SKEW_LINE)
    if skew is None:
        judge.figure("clock_skew_pcs_port", None, f"no clock_skew_pcs_clk figure in {path}")
    else:
        judge.figure("clock_skew_pcs_port", float(skew.group(1)), "spread of late arrivals, SS (check_layout)")


def judge_branches(judge, path):
    lines, found = read_report(judge, path, ("BRANCH", "BRANCH_SPREAD", "FAIL"))
    if lines is None:
        judge.figure("branch_spread_pcs_port", None, f"no report {path}")
        return
    for number, line in found["FAIL"]:
        judge.problem(f"{path} line {number}: {line}")
    branches = 0
    for number, line in found["BRANCH"]:
        if BRANCH_LINE.match(line) is None:
            judge.problem(f"{path} line {number} unparsed: {line}")
        else:
            branches += 1
    spread = single(judge, path, found, "BRANCH_SPREAD", SPREAD_LINE)
    if spread is not None:
        corner, count = spread.group(1), int(spread.group(2))
        if corner != "slow":
            judge.problem(f"{path}: branch spread at the {corner} corner, slow expected")
            spread = None
        elif count != branches or count < 2:
            judge.problem(f"{path}: BRANCH_SPREAD counts {count} branches, {branches} BRANCH lines")
            spread = None
    if spread is None:
        judge.figure("branch_spread_pcs_port", None, f"no BRANCH_SPREAD figure in {path}")
    else:
        judge.figure("branch_spread_pcs_port", float(spread.group(3)),
                     f"spread of the mean arrivals of {count} branches, SS (branch_arrival)")


def judge_holds(judge, path, level, name):
    lines, found = read_report(judge, path, ("HOLD_BUFFERS", "FAIL"))
    if lines is None:
        judge.figure(name, None, f"no report {path}")
        return
    for number, line in found["FAIL"]:
        judge.problem(f"{path} line {number}: {line}")
    count = single(judge, path, found, "HOLD_BUFFERS", HOLD_COUNT_LINE)
    if count is not None:
        total, scan, other = (int(count.group(i)) for i in (2, 3, 4))
        if count.group(1) != level:
            judge.problem(f"{path}: hold buffers of {count.group(1)}, {level} expected")
            count = None
        elif scan + other != total:
            judge.problem(f"{path}: {scan} on scan inputs and {other} others do not add up to {total}")
            count = None
    if count is None:
        judge.figure(name, None, f"no HOLD_BUFFERS figure in {path}")
    else:
        judge.figure(name, total, f"{scan} ending on a scan input, final database (hold_buffer_count)")


def judge_flat(judge, path):
    lines, found = read_report(judge, path, ("PARTITIONS", "HOLD", "HOLD_END", "END", "FAIL"))
    if lines is None:
        judge.figure("flat_hold_ff", None, f"no report {path}")
        return
    for number, line in found["FAIL"]:
        judge.problem(f"{path} line {number}: {line}")
    if not found["END"]:
        judge.problem(f"{path}: ends before its END line")
    if not found["PARTITIONS"]:
        judge.problem(f"{path}: no PARTITIONS line, not a flat run of pcs_top")
    status_file = os.path.join(os.path.dirname(path), "rc")
    status = "missing"
    if os.path.isfile(status_file):
        with open(status_file) as text:
            status = text.read().strip()
    if status != "0":
        judge.problem(f"{status_file}: sta exit status {status}")
    hold = single(judge, path, found, "HOLD", FLAT_HOLD_LINE)
    worst = ""
    for number, line in found["HOLD_END"][:1]:
        end = FLAT_END_LINE.match(line)
        if end is None:
            judge.problem(f"{path} line {number} unparsed: {line}")
        else:
            worst = f", worst {end.group(2)}"
    if hold is None:
        judge.figure("flat_hold_ff", None, f"no HOLD figure in {path}")
    else:
        judge.figure("flat_hold_ff", float(hold.group(1)), f"func mode, fast corner (flat_timing){worst}")


def run_tools(judge, args):
    """Writes the four reports of the build into the reports folder."""
    os.makedirs(args.reports, exist_ok=True)
    openroad = args.openroad.split()
    python_tool = openroad + ["-python", "-exit", "-no_init", "-no_splash"]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    port_results = os.path.abspath(args.port_results)
    port_odb = os.path.join(port_results, "6_final.odb")
    port_spef = os.path.join(port_results, "6_final.spef")
    top_odb = os.path.join(os.path.abspath(args.top_results), "6_final.odb")
    branch_env = {
        "PROJECT_ROOT": PROJECT, "FLOW_DIR": os.path.join(PROJECT, "flow"), "FLOW_HOME": flow_home,
        "LIB_CORNER": "slow", "ODB": port_odb, "SPEF": port_spef,
        "SDC": os.path.join(PROJECT, "constraints", "pcs_port_func.sdc"),
        "MACRO_LIBS": os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"),
    }
    tools = (
        ("check_layout", LAYOUT, python_tool + ["-threads", str(args.threads), "scripts/check_layout.py",
                                                "--odb", port_odb, "--level", "pcs_port", "--spef", port_spef], {}),
        ("branch_arrival", BRANCHES, openroad + ["-exit", "-no_init", "-threads", str(args.threads),
                                                 "scripts/branch_arrival.tcl"], branch_env),
        ("hold_buffer_count pcs_port", PORT_HOLDS, python_tool + ["-threads", "1", "scripts/hold_buffer_count.py",
                                                                  "--odb", port_odb, "--level", "pcs_port"], {}),
        ("hold_buffer_count pcs_top", TOP_HOLDS, python_tool + ["-threads", "1", "scripts/hold_buffer_count.py",
                                                                "--odb", top_odb, "--level", "pcs_top"], {}),
    )
    for tool, report, command, extra in tools:
        path = os.path.join(args.reports, report)
        try:
            with open(path, "w") as output:
                status = subprocess.run(command, cwd=PROJECT, env={**os.environ, "FLOW_HOME": flow_home, **extra},
                                        stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            judge.problem(f"{tool} timed out after {args.timeout} s, see {path}")
            continue
        except OSError as error:
            judge.problem(f"{tool} could not start: {error}")
            continue
        if status != 0:
            judge.problem(f"{tool} exited with {status}, see {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the four reports")
    parser.add_argument("--flat", required=True, help="result.txt of the flat run, func mode, fast corner")
    parser.add_argument("--run", action="store_true", help="write the reports from the build first")
    parser.add_argument("--port-results")
    parser.add_argument("--top-results")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.run and not (args.port_results and args.top_results):
        parser.error("--run needs --port-results and --top-results")

    judge = Judge()
    if args.run:
        print(f"clock_targets: measuring {args.port_results} and {args.top_results} into {args.reports}", flush=True)
        run_tools(judge, args)
    print(f"clock_targets: reports in {args.reports}, flat timing {args.flat}", flush=True)
    judge_layout(judge, os.path.join(args.reports, LAYOUT))
    judge_branches(judge, os.path.join(args.reports, BRANCHES))
    judge_holds(judge, os.path.join(args.reports, PORT_HOLDS), "pcs_port", "hold_buffers_pcs_port")
    judge_holds(judge, os.path.join(args.reports, TOP_HOLDS), "pcs_top", "hold_buffers_pcs_top")
    judge_flat(judge, args.flat)

    if judge.misses or judge.problems:
        problems = f"{judge.problems} problem" + ("" if judge.problems == 1 else "s")
        print(f"CLOCK TARGETS FAIL: {judge.misses} of {judge.figures} figures not met, {problems}")
        return 1
    print(f"CLOCK TARGETS PASS: {judge.figures} figures")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL clock_targets could not run: {error!r}")
        sys.exit(2)
