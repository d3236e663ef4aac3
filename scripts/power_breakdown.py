"""Power of a sign-off power table by cell group, unit, clock network and hold buffers, as reStructuredText."""

import argparse
import collections
import fnmatch
import json
import math
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_COLUMNS = ("instance", "cell", "clock", "level", "role", "flops", "macros")
RECONCILE_MW = 0.01

GROUPS = ("flops", "clock gates", "clock tree buffers and inverters", "hold buffers", "other combinational logic",
          "macros", "fill, decap, tap and tie cells")
CLOCK_NAMES = ("clkbuf*", "clkload*", "clkinv*", "cts*", "delaybuf*")
PHYSICAL = ("DECAP*", "FILLER*", "TAPCELL*", "TIEHI*", "TIELO*")

# Unit rows: a hierarchy path whose children are rows of their own, and the
# description of each row
LEVELS = {
    "pcs_port": {
        "split": ("g_lane[[]*[]].u_rx_lane", "g_lane[[]*[]].u_tx_lane", "g_lane[[]*[]].u_rx_lane/u_decoder",
                  "g_lane[[]*[]].u_tx_lane/u_fec_insert"),
        "units": (
            ("*.u_rx_lane/u_gearbox", "receive gearbox"),
            ("*.u_rx_lane/u_codeword_lock", "codeword lock"),
            ("*.u_rx_lane/u_decoder/u_syndrome", "syndrome"),
            ("*.u_rx_lane/u_decoder/u_key_equation", "key equation"),
            ("*.u_rx_lane/u_decoder/u_chien_forney", "Chien search and Forney"),
            ("*.u_rx_lane/u_decoder/u_clock_gate", "decoder clock gate"),
            ("*.u_rx_lane/u_decoder", "correction and verdict"),
            ("*.u_rx_lane/u_descrambler", "descrambler"),
            ("*.u_rx_lane/u_block_decoder", "block decoder"),
            ("*.u_rx_lane/u_regroup", "block regroup"),
            ("*.u_rx_lane/u_packer", "symbol packer"),
            ("*.u_rx_lane/u_ring", "ring (with its register file)"),
            ("*.u_rx_lane", "receive lane, own logic"),
            ("*.u_tx_lane/u_encoder", "block encoder"),
            ("*.u_tx_lane/u_scrambler", "scrambler"),
            ("*.u_tx_lane/u_fec_insert/u_encoder", "RS encoder"),
            ("*.u_tx_lane/u_fec_insert", "FEC insertion"),
            ("*.u_tx_lane/u_gearbox", "transmit gearbox"),
            ("*.u_tx_lane", "transmit lane, own logic"),
            ("g_lane*.u_clock_gate", "lane clock gate"),
            ("u_rx_bond", "lane bonding"),
            ("u_tx_stripe", "transmit striping"),
            ("u_link_training", "link training"),
            ("u_port_regs", "registers and event counters"),
            ("u_reset_sync", "reset synchronizer"),
        ),
    },
    "pcs_top": {
        "split": ("u_transport[0-9]*",),
        "units": (
            ("u_transport*/u_config", "configuration decode and counters"),
            ("u_transport*/u_rx_buffer", "receive packet buffer logic"),
            ("u_transport*/u_tx_buffer", "transmit packet buffer logic"),
            ("u_transport*/u_rx_framing", "receive framing"),
            ("u_transport*/u_tx_framing", "transmit framing"),
            ("u_transport*", "transport, own logic"),
            ("u_pcs_reset", "reset synchronizer, pcs_clk"),
            ("u_fab_reset", "reset synchronizer, fab_clk"),
            ("u_pcs_handshake", "reset handshake, pcs_clk"),
            ("u_fab_handshake", "reset handshake, fab_clk"),
            ("u_port[0-9]*", "partition"),
        ),
    },
}

# Cells with flat names, in the order they are tried
FLAT = (
    ("hold*", "(hold buffers)"),
    ("input*", "(port buffers)"),
    ("output*", "(port buffers)"),
    ("port_buffer*", "(port buffers)"),
    ("scan_out_buffer*", "(scan-out buffers)"),
    ("place*", "(repair buffers)"),
    ("rebuffer*", "(repair buffers)"),
    ("wire*", "(repair buffers)"),
    ("clone*", "(repair buffers)"),
    ("load_slew*", "(repair buffers)"),
    ("split*", "(repair buffers)"),
    ("_*_", "(top module logic)"),
    ("*$*", "(top module logic)"),
)


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in columns]
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            rows.append((number, [fields[i] for i in index]))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_power(path):
    cells = {}
    for number, (instance, cell, *figures) in read_table(path, COLUMNS):
        try:
            values = [float(value) * 1e3 for value in figures]
        except ValueError:
            fail(f"{path} line {number}: a power figure is not a number")
        if not instance or not cell or not all(math.isfinite(value) and value >= 0 for value in values):
            fail(f"{path} line {number}: empty name or a negative or infinite power figure")
        if instance in cells:
            fail(f"{path} line {number}: {instance} appears twice")
        cells[instance] = (cell, values)
    return cells


def read_clock_cells(path):
    cells = {}
    for number, (instance, cell, clock, level, role, flops, macros) in read_table(path, CLOCK_COLUMNS):
        if not level.isdigit() or role not in ("buffer", "inverter", "load", "gate"):
            fail(f"{path} line {number}: bad level or role")
        cells[instance] = {"cell": cell, "clock": clock, "level": int(level), "role": role}
    return cells


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def size(cell):
    return cell.split("_ASAP7")[0]


class Run:
    def __init__(self, level, power_path, clock_path, fixed):
        self.level = level
        self.path = power_path
        self.clock = read_clock_cells(clock_path) if clock_path else None
        self.cells = read_power(power_path)
        self.fixed = fixed
        if self.clock:
            absent = [name for name in self.clock if name not in self.cells]
            if absent:
                fail(f"{clock_path}: {len(absent)} clock cells are not in {power_path} (first {absent[0]})")
        unknown = {cell for cell, _ in self.cells.values() if matches(cell, ("fakeregfile*", "pcs_port"))} - set(fixed)
        if unknown:
            fail(f"{power_path}: no fixed power given for {', '.join(sorted(unknown))} (--macro-mw)")

    def group(self, instance, cell):
        if matches(cell, PHYSICAL):
            return "fill, decap, tap and tie cells"
        if cell in self.fixed or matches(cell, ("fakeregfile*",)):
            return "macros"
        if cell.startswith("ICG"):
            return "clock gates"
        if self.clock is not None and instance in self.clock:
            return "clock tree buffers and inverters"
        if matches(instance, CLOCK_NAMES):
            return "clock tree buffers and inverters"
        if re.match(r"(SDF|DFF|ASYNC_DFF)", cell):
            return "flops"
        if re.search(r"(^|/)hold\d+$", instance):
            return "hold buffers"
        return "other combinational logic"

    def unit(self, instance, group):
        if group == "clock tree buffers and inverters":
            return "(clock tree)"
        if group == "fill, decap, tap and tie cells":
            return "(fill, decap, tap and tie cells)"
        if "/" not in instance:
            for pattern, unit in FLAT:
                if fnmatch.fnmatchcase(instance, pattern):
                    return unit
            if group == "macros":
                return instance
            return "(other flat cells)"
        parts = instance.split("/")[:-1]
        path = parts[0]
        for part in parts[1:]:
            # fnmatch's * also matches "/", so a pattern splits only a path of its own depth.
            if not any(fnmatch.fnmatchcase(path, pattern) and path.count("/") == pattern.count("/")
                       for pattern in LEVELS[self.level]["split"]):
                break
            path += "/" + part
        return path

    def sums(self, key):
        table = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        for instance, (cell, values) in self.cells.items():
            group = self.group(instance, cell)
            row = table[key(instance, cell, group)]
            row[0] += 1
            row[1] += group == "flops"
            for i, value in enumerate(values):
                row[2 + i] += value
        return table

    def fixed_mw(self):
        counts = collections.Counter(cell for cell, _ in self.cells.values() if cell in self.fixed)
        return {cell: (count, count * self.fixed[cell]) for cell, count in counts.items()}

    def total(self):
        return sum(values[3] for _, values in self.cells.values()) + sum(mw for _, mw in self.fixed_mw().values())


def describe(level, unit):
    for pattern, text in LEVELS[level]["units"]:
        if fnmatch.fnmatchcase(unit, pattern):
            return text
    return ""


def table(header, rows, numeric_from=1):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *text)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in text:
        lines.append("  ".join(cell.rjust(width) if i >= numeric_from else cell.ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def signed(value):
    return f"{value:+.3f}"


def count_delta(value):
    return f"{value:+d}"


def section(title, runs, rows_of, order, label, extra=(), flops=True):
    """One table: a single run with the split of power, two runs side by side."""
    print(title + "\n")
    tables = [rows_of(run) for run in runs]
    keys = [key for key in order(tables) if any(key in t for t in tables)]
    zero = [0, 0, 0.0, 0.0, 0.0, 0.0]
    out = []
    sums = [sum(tables[i][key][5] for key in keys) for i in range(len(runs))]
    cells = [sum(tables[i][key][0] for key in keys) for i in range(len(runs))]
    flop_sums = [sum(tables[i][key][1] for key in keys) for i in range(len(runs))]
    blank = [""] * (len(extra) - 1)
    if len(runs) == 1:
        level_total = runs[0].total()
        for key in keys:
            row = tables[0][key]
            out.append([*label(key), row[0], *([row[1]] if flops else []), mw(row[2]), mw(row[3]), mw(row[4]),
                        mw(row[5]), f"{100 * row[5] / level_total:.1f}" if level_total else "-"])
        out.append(["total", *blank, cells[0], *([flop_sums[0]] if flops else []), "", "", "", mw(sums[0]),
                    f"{100 * sums[0] / level_total:.1f}" if level_total else "-"])
        header = [*extra, "Cells", *(["Flops"] if flops else []), "Internal", "Switching", "Leakage", "Total (mW)",
                  "Share (%)"]
    else:
        for key in keys:
            before, after = tables[0].get(key, zero), tables[1].get(key, zero)
            out.append([*label(key), before[0], after[0], *([before[1], after[1]] if flops else []), mw(before[5]),
                        mw(after[5]), signed(after[5] - before[5])])
        out.append(["total", *blank, cells[0], cells[1], *(flop_sums if flops else []), mw(sums[0]), mw(sums[1]),
                    signed(sums[1] - sums[0])])
        header = [*extra, "Cells before", "Cells after", *(["Flops before", "Flops after"] if flops else []),
                  "Before (mW)", "After (mW)", "Difference"]
    print(table(header, out, numeric_from=len(extra)))


def fixed_rows(runs):
    """The macros' power that the table leaves out and the sign-off adds."""
    rows = []
    cells = sorted({cell for run in runs for cell in run.fixed_mw()})
    for cell in cells:
        figures = [run.fixed_mw().get(cell, (0, 0.0)) for run in runs]
        if len(runs) == 1:
            rows.append([f"``{cell}``", figures[0][0], f"{runs[0].fixed[cell]:.3f}", mw(figures[0][1])])
        else:
            rows.append([f"``{cell}``", figures[0][0], figures[1][0], mw(figures[0][1]), mw(figures[1][1]),
                         signed(figures[1][1] - figures[0][1])])
    return rows


def number(text, item):
    try:
        return float(text)
    except ValueError:
        fail(f"--macro-mw {item}: {text} is not a number")


def report_mw(path):
    try:
        with open(path) as handle:
            value = json.load(handle)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no figures.power_mw ({error!r})")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"{path}: figures.power_mw is not a number")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--clock-cells", action="append", default=[],
                        help="clock network cells from clock_tree_report.py, one for each table")
    parser.add_argument("--limits", action="append", default=[],
                        help="sign-off limits whose [power] macro_mw gives the macros' fixed power")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW[,MW]",
                        help="power of each instance of a macro that the table leaves out (before, after); "
                             "a report.json in place of MW gives its power_mw")
    parser.add_argument("--report", action="append", default=[],
                        help="sign-off report.json of each table, whose power_mw the tables must add up to")
    parser.add_argument("tables", nargs="+", metavar="instances.tsv", help="before, and after if given")
    args = parser.parse_args()
    if len(args.tables) > 2:
        fail("one or two power tables (before, after)")
    if args.clock_cells and len(args.clock_cells) != len(args.tables):
        fail("give --clock-cells once for each power table, or not at all")
    if args.report and len(args.report) != len(args.tables):
        fail("give --report once for each power table, or not at all")

    fixed = [{} for _ in args.tables]
    for path in args.limits:
        try:
            with open(path, "rb") as handle:
                limits = tomllib.load(handle)["power"]["macro_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{path}: no [power] macro_mw ({error!r})")
        for run_fixed in fixed:
            run_fixed.update({cell: float(value) for cell, value in limits.items()})
    for item in args.macro_mw:
        match = re.fullmatch(r"([\w.]+)=([^,]+)(?:,([^,]+))?", item)
        if not match:
            fail(f"--macro-mw {item}: expected CELL=MW or CELL=BEFORE,AFTER")
        for i in range(len(args.tables)):
            value = match.group(3) if i and match.group(3) else match.group(2)
            fixed[i][match.group(1)] = report_mw(value) if value.endswith(".json") else number(value, item)

    runs = [Run(args.level, path, args.clock_cells[i] if args.clock_cells else None, fixed[i])
            for i, path in enumerate(args.tables)]

    # Reconciliation
    for i, path in enumerate(args.report):
        signed_off = report_mw(path)
        if abs(runs[i].total() - signed_off) > RECONCILE_MW:
            fail(f"{args.tables[i]}: cells and macros add up to {runs[i].total():.3f} mW, "
                 f"{path} has {signed_off} mW")

    level = f"``{args.level}``"
    names = " against ".join(f"``{path}``" for path in args.tables)
    print(f"Power of {level} from {names} (``scripts/power_breakdown.py``), in mW. Shares are of the level's "
          "power, cells and fixed macro power together.\n")

    # By group
    section(f"By cell group ({level}, the macros without their fixed power)", runs,
            lambda run: run.sums(lambda instance, cell, group: group),
            lambda tables: GROUPS, lambda key: [key], extra=["Group"])

    rows = fixed_rows(runs)
    if rows:
        print(f"Fixed macro power ({level}), added by the sign-off to the cells above\n")
        if len(runs) == 1:
            print(table(["Macro", "Count", "Each (mW)", "Total (mW)"], rows))
        else:
            print(table(["Macro", "Count before", "Count after", "Before (mW)", "After (mW)", "Difference"], rows))
    if len(runs) == 1:
        print(f"Cells and fixed macro power add up to {runs[0].total():.3f} mW.\n")
    else:
        print(f"Cells and fixed macro power add up to {runs[0].total():.3f} mW before and "
              f"{runs[1].total():.3f} mW after.\n")

    # By unit
    def unit_order(tables):
        keys = set().union(*tables)
        hierarchical = sorted(key for key in keys if not key.startswith("("))
        flat = sorted(key for key in keys if key.startswith("("))
        return hierarchical + flat

    section(f"By unit ({level}, the macros without their fixed power)", runs,
            lambda run: run.sums(lambda instance, cell, group: run.unit(instance, group)),
            unit_order, lambda key: [key if key.startswith("(") else f"``{key}``", describe(args.level, key)],
            extra=["Unit", "Function"])

    # Clock network
    def clock_rows(run, key):
        table_rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        for instance, (cell, values) in run.cells.items():
            if run.group(instance, cell) not in ("clock tree buffers and inverters", "clock gates"):
                continue
            row = table_rows[key(instance, cell)]
            row[0] += 1
            for i, value in enumerate(values):
                row[2 + i] += value
        return table_rows

    section(f"Clock network of {level} by cell", runs,
            lambda run: clock_rows(run, lambda instance, cell: size(cell)),
            lambda tables: sorted(set().union(*tables)), lambda key: [key], extra=["Cell"], flops=False)
    if all(run.clock is not None for run in runs):
        def role(run, instance, cell):
            entry = run.clock[instance]
            return (entry["clock"], entry["role"])

        def clock_level(run, instance):
            entry = run.clock[instance]
            return (entry["clock"], entry["level"])

        section(f"Clock network of {level} by clock and role", runs,
                lambda run: clock_rows(run, lambda instance, cell: role(run, instance, cell)
                                       if instance in run.clock else ("(not reached)", "-")),
                lambda tables: sorted(set().union(*tables)), lambda key: list(key), extra=["Clock", "Role"], flops=False)
        section(f"Clock network of {level} by depth from the clock port", runs,
                lambda run: clock_rows(run, lambda instance, cell: clock_level(run, instance)
                                       if instance in run.clock else ("(not reached)", 0)),
                lambda tables: sorted(set().union(*tables)), lambda key: list(key), extra=["Clock", "Depth"], flops=False)
        for run in runs:
            named = {instance for instance in run.cells if matches(instance, CLOCK_NAMES)}
            traced = {instance for instance, entry in run.clock.items() if entry["role"] != "gate"}
            print(f"In ``{run.path}``, {len(traced - named)} clock network cells have no clock tree name and "
                  f"{len(named - traced)} cells with a clock tree name are not on a clock net.\n")

    # Hold buffers
    section(f"Hold buffers of {level}", runs,
            lambda run: run.sums(lambda instance, cell, group: size(cell) if group == "hold buffers" else None),
            lambda tables: sorted(key for key in set().union(*tables) if key is not None), lambda key: [key],
            extra=["Cell"], flops=False)


if __name__ == "__main__":
    main()
