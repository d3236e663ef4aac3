#!/bin/bash
# Rebuilds pcs_port and pcs_top from the committed files to GDS, then runs the
# sign-off command on each level, recording its figures in runs/signoff.csv,
# and the project's own checks. Ends with one summary line; each step's log is
# kept under build/signoff_logs/.
cd "$(dirname "$0")/.." || exit 2
export TMPDIR=/tmp
log=build/signoff_logs
mkdir -p "$log"
results=$log/results
: > "$results"

for tool in flock nproc signoff; do
  command -v $tool > /dev/null || { echo "ERROR missing tool $tool"; exit 2; }
done
cores=$(nproc)
flow_threads=${NUM_CORES:-8}
[[ $flow_threads =~ ^[1-9][0-9]*$ ]] || { echo "ERROR NUM_CORES must be a positive count"; exit 2; }

# Steps beside the flow get the threads that it leaves, one to four
side=$((cores - flow_threads))
[ $side -le 4 ] || side=4
[ $side -ge 1 ] || side=1

# Every step names its threads and takes that many tokens from a pool of one
# per core before it starts, so the steps running at once never ask for more
# threads than the machine has. Takes go one at a time under a lock, so a
# large step waits its turn rather than being passed by small ones.
rm -f "$log/threads"
mkfifo "$log/threads" || exit 2
exec 3<> "$log/threads"
rm "$log/threads"
head -c "$cores" /dev/zero | tr '\0' t >&3

take() {
  local tokens
  { flock 9 && read -r -N "$1" -u 3 tokens; } 9> "$log/threads.lock"
}

give() {
  head -c "$1" /dev/zero | tr '\0' t >&3
}

step() {
  local name=$1 threads=$2
  shift 2
  [ "$threads" -le "$cores" ] || threads=$cores
  take "$threads"
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s, $threads threads)" | tee -a "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s, $threads threads), last lines of $log/$name.log:" | tee -a "$results"
    tail -n 15 "$log/$name.log" | sed 's/^/    /'
  fi
  give "$threads"
}

# The machine and the load, for the run's record
machine=$log/machine
load() {
  echo "load $1 ($(date +%H:%M)): $(cut -d' ' -f1-3 /proc/loadavg)" >> "$machine"
}
{
  echo "nproc $cores, flow threads (NUM_CORES) $flow_threads"
  echo "$(signoff --version 2>&1 | head -n 1)"
} > "$machine"
load "at start"
cat "$machine"

signoff_level() {
  load "at the start of signoff_$1"
  signoff run "signoff/$1.toml" --record -j "$2"
}

# The partition to its views, beside the benches that read the RTL alone
{
  step fec_request $side make fec-request-bench FEC_THREADS=$side
  step reset_x $side make reset-x RESET_X_JOBS=$side
  step reset_x_bad $side make reset-x-bad RESET_X_JOBS=$side
} &
step port_build "$flow_threads" make views port-abstract NUM_CORES="$flow_threads"
wait

# The top's build, beside the partition's sign-off, which the top's reads,
# and the checks that the partition's abstract must pass
{
  step signoff_pcs_port $side signoff_level pcs_port $side
  step layout_port $side make check-layout-port CHECK_THREADS=$side
  step partition_lef $side make check-partition-lef CHECK_THREADS=$side
  step partition_lef_bad $side make check-partition-lef-bad CHECK_THREADS=$side
  step port_reference 1 make port-reference
  step port_reference_bad 1 make port-reference-bad
} &
step top_build "$flow_threads" make top-sources NUM_CORES="$flow_threads"
wait

# The top's sign-off with its own six threads, beside three lanes of checks
# that take at most four, four and one
top_threads=6
step signoff_pcs_top $top_threads signoff_level pcs_top $top_threads &
{
  step flat_timing 4 make flat-timing
  step flat_timing_bad 4 make flat-timing-bad
  step clock_targets 2 make clock-targets
  step clock_targets_bad 2 make clock-targets-bad
  step defect_tests 4 make defect-tests
  step defect_tests_release15 4 make defect-tests-release15
} &
{
  step reset_x_gates 4 make reset-x-gates RESET_X_JOBS=4
  step reset_x_gates_bad 1 make reset-x-gates-bad RESET_X_JOBS=1
  step layout_top 4 make check-layout-top
  step layout_bad 4 make check-layout-bad
  step spares_port 4 make check-spares-port
  step spares_top 4 make check-spares-top
  step spares_bad 4 make check-spares-bad
  step fec_request_gates 4 make fec-request-bench-gates FEC_THREADS=4
  step fec_request_bad 4 make fec-request-bench-bad FEC_THREADS=4
} &
{
  step scan_port 1 make port-scan
  step scan_port_bad 1 make port-scan-bad
  step scan_top 1 make top-scan
  step hold_classes 1 make hold-classes
  step hold_classes_bad 1 make hold-classes-bad
  step gds_bad 1 make check-gds-bad
  step power_breakdown_bad 1 make power-breakdown-bad
} &
wait

# The cases of the worst paths and the integration tables read the reports of
# the top's sign-off, flat timing, scan and layout check.
step worst_paths_bad 1 make worst-paths-bad
step integration_tables_bad 2 make integration-tables-bad

# Each recorded level has this run's report, and its recorded figures equal the report's
step record_rows 1 python3 -c '
import csv, json, os, sys
rows = {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(open("runs/signoff.csv"))}
bad = 0 if rows else print("FAIL runs/signoff.csv records no figures") or 1
for name in sorted({name for name, figure in rows}):
    report = f"build/signoff/{name}/report.json"
    if not os.path.exists(report):
        print(f"FAIL {name}: runs/signoff.csv records it, and this run wrote no {report}")
        bad += 1
        continue
    figures = json.load(open(report))["figures"]
    for figure in ("power_mw", "setup_slack_ns", "hold_slack_ns"):
        recorded = rows.get((name, figure))
        if recorded is None or abs(float(recorded) - figures[figure]) > 5e-4 * max(0.01, abs(figures[figure])):
            print(f"FAIL {name} {figure}: recorded {recorded}, report {figures[figure]}")
            bad += 1
sys.exit(1 if bad else 0)'

load "at end"
cat "$machine"
passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
echo "SIGNOFF SCRIPTS: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $(grep "^FAIL" "$results" | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
