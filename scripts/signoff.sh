#!/bin/bash
# Rebuilds both levels from the committed files to GDS, then runs the sign-off
# command on each level, recording its figures in runs/signoff.csv, and the
# project's own checks. Release 1.4 is built first; revision 0x7B05 of the
# partition is then made from its routed database by the metal-only ECO
# (eco/eco.mk), and both ECO levels are signed off and checked as well. The
# partition's sign-off and checks run beside the top's build. Ends with one
# summary line; each step's log is kept under build/signoff_logs/.
cd "$(dirname "$0")/.." || exit 2
export TMPDIR=/tmp
log=build/signoff_logs
mkdir -p "$log"
results=$log/results
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:" | tee -a "$results"
    tail -n 15 "$log/$name.log" | sed 's/^/    /'
  fi
}

# The partition to its views, beside the benches that read the RTL alone
step fec_request make fec-request-bench &
step port_build make views port-abstract
wait

# The partition's sign-off and the checks that need no flow stage, beside the
# top's build
{
  step signoff_pcs_port signoff run signoff/pcs_port.toml --record -j 4
  step layout_port make check-layout-port
  step scan_port make port-scan
  step scan_port_bad make port-scan-bad
  step spares_port make check-spares-port
  step spares_bad make check-spares-bad
  step metal_trial make metal-trial
  step metal_trial_bad make metal-trial-bad
} &
{
  step fec_request_gates make fec-request-bench-gates
  step fec_request_bad make fec-request-bench-bad
  step port_reference make port-reference
  step port_reference_bad make port-reference-bad
  step reset_x make reset-x
  step reset_x_bad make reset-x-bad
  step partition_lef make check-partition-lef
  step partition_lef_bad make check-partition-lef-bad
} &
# The ECO of revision 0x7B05 on the partition just built, with its sign-off
# and checks, also beside the top's build
{
  step eco_port make eco-port-views
  step eco_new_paths make eco-new-paths
  step eco_wires_bad make eco-wires-bad
  step eco_views make eco-views
  step eco_views_bad make eco-views-bad
  step signoff_pcs_port_eco signoff run signoff/pcs_port_eco.toml --record -j 4
  step layout_port_eco make eco-check-layout-port
  step scan_port_eco make eco-port-scan
  step partition_lef_eco make eco-partition-lef
  step reset_x_eco make eco-reset-x
  step reset_x_gates_eco make eco-reset-x-gates
} &
step top_build make top-sources
wait

# Release 1.4 as rebuilt against the run that released it (clean-15)
step release_digests make release-digests
step release_digests_bad make release-digests-bad

# The ECO top is release 1.4's database with the ECO partition's views and GDS
step eco_top make eco-top

# The top's sign-off reads the partition's, and the cases of the worst paths
# and the integration tables read the top's.
{
  step signoff_pcs_top signoff run signoff/pcs_top.toml --record -j 6
  step worst_paths_bad make worst-paths-bad
  step integration_tables_bad make integration-tables-bad
} &
step signoff_pcs_top_eco signoff run signoff/pcs_top_eco.toml --record -j 6 &
{
  step layout_top_eco make eco-check-layout-top
  step scan_top_eco make eco-top-scan
} &
{
  step reset_x_gates make reset-x-gates
  step layout_top make check-layout-top
  step layout_bad make check-layout-bad
  step scan_top make top-scan
  step spares_top make check-spares-top
  step hold_classes make hold-classes
  step hold_classes_bad make hold-classes-bad
} &
step flat_timing make flat-timing
step flat_timing_eco make eco-flat-timing
step flat_timing_bad make flat-timing-bad
step clock_targets make clock-targets
step clock_targets_eco make eco-clock-targets
step clock_targets_bad make clock-targets-bad
step gds_bad make check-gds-bad
step power_breakdown_bad make power-breakdown-bad
wait

# Each configuration's recorded figures equal its report's, since several
# sign-off runs with --record finish side by side.
step record_rows python3 -c '
import csv, json, sys
rows = {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(open("runs/signoff.csv"))}
bad = 0
for name in ("pcs_port", "pcs_top", "pcs_port_eco", "pcs_top_eco"):
    figures = json.load(open(f"build/signoff/{name}/report.json"))["figures"]
    for figure in ("power_mw", "setup_slack_ns", "hold_slack_ns"):
        recorded = rows.get((name, figure))
        if recorded is None or abs(float(recorded) - figures[figure]) > 5e-4 * max(0.01, abs(figures[figure])):
            print(f"FAIL {name} {figure}: recorded {recorded}, report {figures[figure]}")
            bad += 1
sys.exit(1 if bad else 0)'

passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
echo "SIGNOFF SCRIPTS: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $(grep "^FAIL" "$results" | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
