#!/usr/bin/env bash
# Hand-off views of both levels for chip integration
set -u -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OPENROAD=${OPENROAD:-openroad}
PYTHON_EXE=${PYTHON_EXE:-python3}
THREADS=${THREADS:-4}
WORK=$(realpath -s --relative-to=. "${WORK:-build/orfs}")
RCX_RULES=${RCX_RULES:-$FLOW_HOME/platforms/asap7/rcx_patterns.rules}
CORNERS="slow typical fast"

# The sign-off reports lie beside the flow's folder of the same build.
SIGNOFF=${SIGNOFF:-$(dirname "$WORK")/signoff}

DIGESTS=${DIGESTS:-runs/digests.csv}

# Digests of each level's databases and views, recorded for a run by make signoff
# (--record) and checked against the build before every hand-off
digests() {
  python3 - "$@" <<'PYTHON'
import csv, hashlib, os, re, sys, tomllib

mode, table, work = sys.argv[1:4]
header = ["run", "level", "file", "sha256", "recorded"]

# Digest level: design, flow variant and sign-off configuration
levels = {
    "pcs_port": ("pcs_port", "base", "signoff/pcs_port.toml"),
    "pcs_top": ("pcs_top", "base", "signoff/pcs_top.toml"),
}

def stop(message):
    print(f"FAIL digests: {message}")
    sys.exit(1)

# Files of each level
# Those that the sign-off configurations name under [files], the partition's views
# that the top reads, and the netlists and clock arrivals that go out beside them.
# A file goes by its name alone.
names = {level: {} for level in levels}
def add(level, path):
    design, variant = levels[level][:2]
    folder = os.path.dirname(os.path.normpath(path))
    allowed = f"build/orfs/results/asap7/{design}/{variant}"
    if folder != allowed:
        stop(f"{path} of {level} lies outside {allowed}")
    name = os.path.basename(path)
    place = os.path.relpath(path, "build/orfs")
    if names[level].setdefault(name, place) != place:
        stop(f"two files named {name} for {level}: {names[level][name]} and {place}")

for level, (design, variant, config) in levels.items():
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    files = settings.get("files", {})
    for key in ("odb", "gds", "synth"):
        if key not in files:
            stop(f"no {key} under [files] in {config}")
        add(level, files[key])
    add(level, f"build/orfs/results/asap7/{design}/{variant}/6_final.v")
    if design != "pcs_top":
        continue
    partition = [macro for macro in settings.get("macro", []) if macro.get("name") == "pcs_port"]
    if len(partition) != 1 or "lef" not in partition[0] or not partition[0].get("lib"):
        stop(f"no pcs_port macro with a LEF and Liberty views in {config}")
    port_level = level.replace("pcs_top", "pcs_port")
    for path in [partition[0]["lef"], partition[0].get("gds", "")] + list(partition[0]["lib"].values()):
        if path:
            add(port_level, path)
    for corner in ("slow", "typical", "fast"):
        add(port_level, f"build/orfs/results/asap7/pcs_port/{variant}/pcs_port_{corner}_insertion.tcl")

def digest(path):
    if not os.path.isfile(path):
        return None
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()

def read_table():
    if not os.path.exists(table):
        return []
    with open(table, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != header:
        stop(f"{table} does not begin with the header {','.join(header)}")
    # Rows of a level that is no longer built stay in the table as records.
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5 or not re.fullmatch(r"\w+", row[1]) or not re.fullmatch(r"[0-9a-f]{64}", row[3]):
            stop(f"unparsed line {number} of {table}: {','.join(row)}")
    return rows[1:]

if mode == "record":
    run, recorded = sys.argv[4:6]
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", run) or re.search(r'[,"\n]', recorded):
        stop(f"bad run name '{run}' or note '{recorded}'")
    rows = [row for row in read_table() if row[0] != run]
    missing = []
    for level in levels:
        for name, place in names[level].items():
            sha = digest(os.path.join(work, place))
            if sha is None:
                missing.append(f"{level} {name}")
            else:
                rows.append([run, level, name, sha, recorded])
    with open(table, "w", newline="") as target:
        csv.writer(target, lineterminator="\n").writerows([header] + rows)
    print(f"Digests of run {run}: {sum(row[0] == run for row in rows)} files in {table}")
    if missing:
        stop(f"not in the build, so not recorded for run {run}: {', '.join(missing)}")
    sys.exit(0)

# Check of the build against the runs it is handed off as, level and run in pairs
runs = dict(zip(sys.argv[4::2], sys.argv[5::2]))
if not runs or set(runs) - set(levels):
    stop(f"levels to check must be among {', '.join(levels)}: {' '.join(sys.argv[4:])}")
if not os.path.exists(table):
    stop(f"no digest table {table}")
recorded = {(row[0], row[1], row[2]): row[3] for row in read_table()}
refused = 0
for level, run in runs.items():
    for name, place in names[level].items():
        path = os.path.join(work, place)
        now = digest(path)
        then = recorded.get((run, level, name))
        if then is None:
            print(f"FAIL digest {level} {name}: run '{run}' has no digest of it in {table}")
        elif now is None:
            print(f"FAIL digest {level} {name}: {path} is missing")
        elif now != then:
            print(f"FAIL digest {level} {name}: {path} differs from run {run}'s, recorded {then}, build {now}")
        else:
            print(f"same {level} {name} {now} run {run}")
            continue
        refused += 1
sys.exit(1 if refused else 0)
PYTHON
}

# Each delivered SDC file must load on its own from the hand-off folder, as the chip
# team reads it: in a fresh session with a working folder outside the project, on
# the delivered netlist and views, and without the flow's variables.
sdc_loads() {
  local folder level=$2 platform=$FLOW_HOME/platforms/asap7 project=$PWD scratch status=0
  folder=$(realpath "$1")
  scratch=$(mktemp -d) || return 1
  local lefs=$platform/lef/fakeregfile_64x64.lef libs=$platform/lib/NLDM/fakeregfile_64x64.lib
  if [ "$level" = pcs_top ]; then
    lefs="$platform/lef/fakeregfile_128x64.lef $folder/pcs_port/pcs_port.lef"
    libs="$platform/lib/NLDM/fakeregfile_128x64.lib $folder/pcs_port/pcs_port_slow.lib"
  fi
  cat > "$scratch/load.tcl" <<'TCL'
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source $::env(CORNER_LIBS)
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Clocks propagate as after the tree, so that the port budgets take their reference registers.
set ::clock_tree_built 1
puts "Reading SDC $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "SDC ERROR $message"
  exit 1
}
puts "SDC LOADED"
TCL
  mkdir -p "$folder/logs"
  for mode in func shift; do
    local sdc=$folder/$level/${level}_$mode.sdc log=$folder/logs/${level}_${mode}_sdc.log problems
    (cd "$scratch" && env -u PROJECT_ROOT -u SCAN_EN_FREE -u TIMING_VIEW -u SCAN_IN_HOLD_ALLOWANCE \
      PLATFORM_DIR="$platform" FLOW_HOME="$FLOW_HOME" CORNER_LIBS="$project/flow/scripts/read_corner_libs.tcl" \
      LIB_CORNER=slow MACRO_LIBS="$libs" MACRO_LEFS="$lefs" LEVEL="$level" NETLIST="$folder/$level/$level.v" \
      SDC="$sdc" "$OPENROAD" -exit -no_init -no_splash -threads 1 load.tcl) > "$log" 2>&1
    local code=$?
    # Any warning or error while the SDC is read counts, a name that matches nothing included.
    problems=$(sed -n '/^Reading SDC /,$p' "$log" | grep -E "ERROR|WARNING|Error")
    grep -E "^Port reference " "$log"
    if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "SDC LOADED" ] && [ -z "$problems" ]; then
      echo "sdc $level $mode PASS $sdc"
    else
      echo "sdc $level $mode FAIL $sdc (exit $code, logs/$(basename "$log"))"
      [ -n "$problems" ] && sed 's/^/  /' <<< "$problems"
      grep -q "^Reading SDC " "$log" || tail -n 5 "$log" | sed 's/^/  /'
      status=1
    fi
  done
  rm -rf "$scratch"
  return $status
}

if [ "${1:-}" = --check-sdc ]; then
  [ $# -ge 3 ] || { echo "usage: scripts/handoff.sh --check-sdc FOLDER LEVEL..."; exit 2; }
  folder=$2
  shift 2
  status=0
  for level in "$@"; do
    sdc_loads "$folder" "$level" || status=1
  done
  exit $status
fi

# The record of a run: the digests of the build's files under the run's name in the
# digest table, and the name in WORK/signoff_run, so that the build names the run that
# made it. The name is written even when a file is missing, which the check then refuses.
RUN_FILE=$WORK/signoff_run
if [ "${1:-}" = --record ]; then
  [ -n "${2:-}" ] || { echo "usage: scripts/handoff.sh --record RUN [NOTE]"; exit 2; }
  digests record "$DIGESTS" "$WORK" "$2" "${3:-make signoff}"
  status=$?
  if [[ $2 =~ ^[A-Za-z0-9_.-]+$ ]]; then
    printf '%s\n' "$2" > "$RUN_FILE" && echo "Run $2 named in $RUN_FILE" || status=1
  fi
  exit $status
fi

# Revisions
# Release 1.6 builds revision 0x7B05 from its RTL in the flow variant base. The
# earlier releases need their own flow and ECO scripts, so they are handed off
# from their own commits.
REVISION=${REVISION:-0x7B05}
case $REVISION in
  0x7B05 | 1.6) REVISION=0x7B05 RELEASE=1.6 OUT=${OUT:-build/handoff} ;;
  1.5)
    echo "Release 1.5 (revision 0x7B05 as a metal-only ECO, flow variant eco) is handed off by make handoff at its own commit 07ad7c5"
    exit 2 ;;
  1.4 | 0x7B04)
    echo "Release 1.4 (revision 0x7B04) is handed off by make handoff at its own commit 032e293"
    exit 2 ;;
  *) echo "FAIL handoff: unknown revision '$REVISION' (0x7B05 or 1.6 for release 1.6)"; exit 2 ;;
esac
PORT_RESULTS=$WORK/results/asap7/pcs_port/base
TOP_RESULTS=$WORK/results/asap7/pcs_top/base

failed=()
fail() {
  echo "FAIL handoff: $2"
  failed+=("$1")
}

# The run of each level is, unless PORT_RUN or TOP_RUN names another, the make signoff
# run that made the build, as WORK/signoff_run names it.
built_run=
if [ -f "$RUN_FILE" ]; then
  built_run=$(head -n 1 "$RUN_FILE")
fi
PORT_LEVEL=pcs_port
TOP_LEVEL=pcs_top
PORT_RUN=${PORT_RUN:-$built_run}
TOP_RUN=${TOP_RUN:-$built_run}
declare -A RUN=([pcs_port]=$PORT_RUN [pcs_top]=$TOP_RUN)
declare -A RESULTS=([pcs_port]=$PORT_RESULTS [pcs_top]=$TOP_RESULTS)

rm -rf "$OUT"
mkdir -p "$OUT/pcs_port" "$OUT/pcs_top" "$OUT/logs"
commit=$(git rev-parse HEAD 2>/dev/null) || { commit=unknown; fail commit "git rev-parse HEAD failed"; }
echo "Hand-off of revision $REVISION (release $RELEASE), commit $commit: $PORT_LEVEL run ${PORT_RUN:-none}, $TOP_LEVEL run ${TOP_RUN:-none}"
for run in "$PORT_RUN" "$TOP_RUN"; do
  if ! [[ $run =~ ^[A-Za-z0-9_.-]+$ ]]; then
    echo "FAIL handoff: no make signoff run named for the build in $WORK ($RUN_FILE, which make signoff writes, is missing or holds '$run'; PORT_RUN and TOP_RUN name runs of $DIGESTS)"
    echo "HANDOFF REFUSED: the build names no run whose digests it could be checked against"
    exit 1
  fi
done

# The build must hold the databases of the runs that the manifest names.
digest_lines=$(digests check "$DIGESTS" "$WORK" "$PORT_LEVEL" "$PORT_RUN" "$TOP_LEVEL" "$TOP_RUN")
digest_status=$?
echo "$digest_lines"
if [ $digest_status -ne 0 ]; then
  echo "HANDOFF REFUSED: the build does not hold the databases of $PORT_LEVEL run ${PORT_RUN:-none} and $TOP_LEVEL run ${TOP_RUN:-none} as $DIGESTS records them"
  exit 1
fi

# Each delivered file: its path under OUT, then level, source and note for the manifest
entries=()
deliver() {
  local target=$1 level=$2 source=$3 note=$4
  entries+=("$target"$'\t'"$level"$'\t'"$source"$'\t'"$note")
}
copy() {
  local from=$1 target=$2 level=$3 source=$4 note=$5
  if [ ! -s "$from" ]; then
    fail "$target" "missing or empty $from"
    return 1
  fi
  cp "$from" "$OUT/$target"
  deliver "$target" "$level" "$source" "$note"
}

for level in pcs_port pcs_top; do
  [ -f "${RESULTS[$level]}/6_final.odb" ] || fail "$level" "no routed database ${RESULTS[$level]}/6_final.odb"
done
port_odb=$PORT_RESULTS/6_final.odb
top_odb=$TOP_RESULTS/6_final.odb

# Partition views
# They are the files that the top's flow reads, written by make port-abstract.
copy "$PORT_RESULTS/pcs_port.lef" pcs_port/pcs_port.lef pcs_port "$port_odb" "LEF abstract, write_abstract.tcl"
for corner in $CORNERS; do
  copy "$PORT_RESULTS/pcs_port_$corner.lib" "pcs_port/pcs_port_$corner.lib" pcs_port "$port_odb" \
    "Liberty timing model, $corner corner, write_abstract.tcl"
  copy "$PORT_RESULTS/pcs_port_${corner}_insertion.tcl" "pcs_port/pcs_port_${corner}_insertion.tcl" pcs_port \
    "$port_odb" "mean clock arrival at the partition's registers, $corner corner, write_abstract.tcl"
done
for view in "$PORT_RESULTS"/pcs_port.lef "$PORT_RESULTS"/pcs_port_*.lib; do
  if [ -f "$view" ] && [ "$port_odb" -nt "$view" ]; then
    fail stale_views "$view is older than $port_odb (make port-abstract)"
  fi
done
if [ -f "$TOP_RESULTS/1_synth.odb" ] && [ "$PORT_RESULTS/pcs_port.lef" -nt "$TOP_RESULTS/1_synth.odb" ]; then
  echo "NOTE: the partition's views are newer than the top's synthesis, so the top was built on an earlier copy of them"
  view_note="the partition views are newer than the top's synthesis (1_synth.odb), which read an earlier copy of them"
fi

# Netlists and GDS
for level in pcs_port pcs_top; do
  copy "${RESULTS[$level]}/6_final.v" "$level/$level.v" "$level" "${RESULTS[$level]}/6_final.odb" \
    "netlist, flow final stage (6_final.v)"
done
copy "$PORT_RESULTS/6_final.gds" pcs_port/pcs_port.gds pcs_port "$port_odb" "GDS, flow final stage (6_final.gds)"
copy "$TOP_RESULTS/6_final.gds" pcs_top/pcs_top.gds pcs_top "$top_odb" \
  "GDS with the four partitions merged from $PORT_RESULTS/6_final.gds, flow final stage (6_final.gds)"

# The merged top must hold the partition's own layout, once for each instance in its netlist.
instances=$(grep -cE '^\s*pcs_port\s' "$TOP_RESULTS/6_final.v" 2>/dev/null) || instances=0
"$PYTHON_EXE" scripts/check_gds.py --gds "$TOP_RESULTS/6_final.gds" --top pcs_top --partition pcs_port \
  --partition-gds "$PORT_RESULTS/6_final.gds" --instances "$instances" > "$OUT/pcs_top/pcs_top_gds.rpt" 2>&1 \
  || fail gds "the top's GDS check did not pass (pcs_top/pcs_top_gds.rpt)"
deliver pcs_top/pcs_top_gds.rpt pcs_top "$TOP_RESULTS/6_final.gds" "partitions in the merged GDS, scripts/check_gds.py"
grep -E "^\S+ +(PASS|FAIL|INFO) " "$OUT/pcs_top/pcs_top_gds.rpt"

# Parasitics
# The kit's rules hold one RC model, which serves every corner; more models would need a
# corner for each, which is not set here.
models=$(awk '$1 == "DensityRate" { print $2; exit }' "$RCX_RULES" 2>/dev/null)
if [ "$models" != 1 ]; then
  fail spef "expected one RC model in $RCX_RULES, found '${models:-none}'"
else
  for level in pcs_port pcs_top; do
    if ODB=${RESULTS[$level]}/6_final.odb MODEL_INDEX=0 RCX_RULES=$RCX_RULES SPEF=$OUT/$level/$level.spef \
        "$OPENROAD" -exit -no_init -no_splash -threads "$THREADS" scripts/extract_spef.tcl \
        > "$OUT/logs/${level}_spef.log" 2>&1 && [ -s "$OUT/$level/$level.spef" ]; then
      deliver "$level/$level.spef" "$level" "${RESULTS[$level]}/6_final.odb" \
        "OpenRCX with $(basename "$RCX_RULES") model 0, the kit's only one, for the slow, typical and fast corners"
    else
      fail spef "extraction of $level failed (logs/${level}_spef.log)"
    fi
  done
fi

# Constraints
# The partition's SDC files source the port budget reference beside them, and every
# SDC file sources the sign-off command's sdc.tcl for the mean clock arrival.
copy constraints/port_reference.tcl pcs_port/port_reference.tcl pcs_port constraints/port_reference.tcl \
  "port budget reference of the partition's SDC files, sources /opt/signoff/sdc.tcl"
declare -A SOURCES=([pcs_port]="port_reference.tcl beside it" [pcs_top]="/opt/signoff/sdc.tcl")
for level in pcs_port pcs_top; do
  for mode in func shift; do
    copy "constraints/${level}_$mode.sdc" "$level/${level}_$mode.sdc" "$level" "constraints/${level}_$mode.sdc" \
      "$mode mode, sources ${SOURCES[$level]}"
  done
done
for level in pcs_port pcs_top; do
  sdc_loads "$OUT" "$level" || fail "sdc_$level" "an SDC file of $level does not load on its own from $OUT"
done

# Partition LEF against its database
"$OPENROAD" -python -exit -no_init -no_splash -threads "$THREADS" scripts/check_partition_lef.py \
  --lef "$PORT_RESULTS/pcs_port.lef" --odb "$port_odb" 2>&1 | grep -v "^swig/python detected" \
  > "$OUT/pcs_port/pcs_port_lef.rpt" || fail lef "the partition LEF check did not pass (pcs_port/pcs_port_lef.rpt)"
deliver pcs_port/pcs_port_lef.rpt pcs_port "$port_odb" "reserved M6 tracks and M7 pads of the LEF, scripts/check_partition_lef.py"
grep -E "^\S+ +(\S+) +(PASS|FAIL) " "$OUT/pcs_port/pcs_port_lef.rpt"

# Manufacturability rules
# check_layout.py also judges utilization and the SLVT share, so only its three rule lines
# decide here, and a missing or unjudged line counts as a miss.
declare -A COUNTED=(
  [pcs_port:clock_trunk_layers]="trunk wire of pcs_clk off M5-M6 (um)"
  [pcs_top:clock_trunk_layers]="trunk wire of pcs_clk and fab_clk off M6-M7 (um)"
  [pcs_port:cell_padding]="cells of five or more signal pins nearer than one site to a neighbour"
  [pcs_top:cell_padding]="cells of five or more signal pins nearer than one site to a neighbour"
  [pcs_port:m6_reservation]="partition shapes within a wire and a spacing of a reserved M6 track"
  [pcs_top:m6_reservation]="reserved-track gaps of the partition abstracts holding no top M6 track"
)
for level in pcs_port pcs_top; do
  odb=${RESULTS[$level]}/6_final.odb
  log=$OUT/logs/${level}_check_layout.log
  extra=()
  [ "$level" = pcs_top ] && extra=(--partition-lib "$PORT_RESULTS/pcs_port_slow.lib")
  "$OPENROAD" -python -exit -no_init -no_splash -threads "$THREADS" scripts/check_layout.py --odb "$odb" \
    --level "$level" --spef "${RESULTS[$level]}/6_final.spef" "${extra[@]}" > "$log" 2>&1
  echo "check_layout.py $level exited with $?"
  report=$OUT/$level/${level}_rules.rpt
  {
    echo "Manufacturability rules of $level"
    echo "Database: $odb"
    echo "Run: ${RUN[$level]}"
    echo "Commit: $commit"
    echo "Counted by: scripts/check_layout.py"
    echo
    printf "%-20s %-72s %10s %6s  %s\n" rule counted count limit result
  } > "$report"
  for rule in clock_trunk_layers cell_padding m6_reservation; do
    read -r value limit status detail < <(awk -v rule="$rule" '$1 == rule { $1 = ""; print; exit }' "$log")
    count=${value%um}
    if [ -z "${status:-}" ]; then
      status=MISSING
      count=-
      detail="no $rule line in check_layout.py's output (logs/${level}_check_layout.log)"
    elif [ "$status" = NOT ]; then
      status="NOT JUDGED"
      detail=${detail#JUDGED }
    fi
    printf "%-20s %-72s %10s %6s  %s\n" "$rule" "${COUNTED[$level:$rule]}" "$count" 0 "$status" >> "$report"
    details+=("$rule: $detail")
    if [ "$status" != PASS ] || ! awk -v count="$count" 'BEGIN { exit !(count + 0 == 0) }'; then
      fail "$level:$rule" "$level $rule is $count ($status), 0 is required"
    fi
    unset value limit status detail
  done
  {
    echo
    printf "%s\n" "${details[@]}"
  } >> "$report"
  unset details
  deliver "$level/${level}_rules.rpt" "$level" "$odb" "manufacturability rules, scripts/check_layout.py"
  sed -n '7,10p' "$report"
done

# Sign-off runs
# The databases and views handed off must be those that the last sign-off run of each
# level judged, as its report lists them with their hashes. The report names them under
# build/orfs of the project it ran in, which is WORK here.
signoff_lines=$(python3 - "$SIGNOFF" "$WORK" "$PORT_LEVEL" "$PORT_RESULTS/6_final.odb" "$TOP_LEVEL" "$TOP_RESULTS/6_final.odb" <<'PYTHON'
import hashlib, json, os, sys
signoff, work = sys.argv[1:3]
def in_build(name):
    if os.path.normpath(name).startswith("build/orfs/"):
        return os.path.normpath(os.path.join(work, os.path.relpath(name, "build/orfs")))
    return os.path.normpath(name)
for level, database in zip(sys.argv[3::2], sys.argv[4::2]):
    path = os.path.join(signoff, level, "report.json")
    if not os.path.exists(path):
        print(f"FAIL {level}: no sign-off report {path}")
        continue
    report = json.load(open(path))
    inputs = report.get("inputs", {})
    judged = [name for name in inputs if "/results/" in name]
    if os.path.normpath(database) not in map(in_build, judged):
        print(f"FAIL {level}: {database} is not among the inputs of {path}")
    for name in sorted(judged):
        local = in_build(name)
        digest = hashlib.sha256(open(local, "rb").read()).hexdigest() if os.path.exists(local) else "missing"
        state = "same" if digest == inputs[name] else "DIFFERS"
        status = "FAIL" if state != "same" and name.endswith(".odb") else "signoff"
        print(f"{status} {level} {report.get('verdict')} {name} {state}")
PYTHON
) || fail signoff "the sign-off reports could not be read"
echo "$signoff_lines"
grep -q "^FAIL" <<< "$signoff_lines" && fail signoff "a database handed off is not the one that the sign-off run judged"

# Manifest
{
  echo "# gemsbok-pcs hand-off, written by scripts/handoff.sh"
  echo "revision $REVISION"
  echo "release $RELEASE"
  echo "commit $commit"
  echo "written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "run $PORT_LEVEL $PORT_RUN"
  echo "run $TOP_LEVEL $TOP_RUN"
  [ -n "${view_note:-}" ] && echo "note $view_note"
  echo
  echo "# Files of the build against the digests of their runs in $DIGESTS"
  sed 's/^/  /' <<< "$digest_lines"
  echo
  echo "# Inputs of the last sign-off run of each level ($SIGNOFF/$PORT_LEVEL and $TOP_LEVEL/report.json): verdict, file, hash as now"
  sed 's/^/  /' <<< "$signoff_lines"
  echo
  printf "%-40s %-64s %-14s %-52s %s\n" file sha256 run source note
  for entry in "${entries[@]}"; do
    IFS=$'\t' read -r target level source note <<< "$entry"
    printf "%-40s %-64s %-14s %-52s %s\n" "$target" "$(sha256sum "$OUT/$target" | cut -d' ' -f1)" \
      "${RUN[$level]}" "$source" "$note"
  done
} > "$OUT/MANIFEST"
echo "Manifest: $OUT/MANIFEST, ${#entries[@]} files"

if [ ${#failed[@]} -gt 0 ]; then
  echo "HANDOFF FAIL: ${failed[*]}"
  exit 1
fi
echo "HANDOFF PASS"
