#!/bin/bash
# Runs every step of the continuous-integration check and ends with one
# summary line. Independent groups of steps run side by side; each step's log
# is kept under build/ci/.
cd "$(dirname "$0")/.." || exit 2
export TMPDIR=/tmp
log=build/ci
rm -rf "$log"
mkdir -p "$log"

# A step records its exit status and time; a group stops at its first failure,
# and the steps it leaves are recorded as not run.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$log/$name.status"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > "$log/$name.status"
    return 1
  fi
}

group() {
  local name
  for name in "$@"; do
    if [ -n "$stopped" ]; then
      echo "FAIL $name (not run: an earlier step of its group failed)" > "$log/$name.status"
      continue
    fi
    "run_$name" || stopped=1
  done
}

run_tools() { step tools bash -c 'for tool in signoff verilator iverilog yosys yosys-abc sby openroad sta python3 make; do command -v $tool || { echo "missing: $tool"; exit 1; }; done'; }
run_model() { step model python3 -m unittest discover -s tests/model -t .; }
run_cases() { step cases python3 model/make_cases.py --check; }
run_levels() { step levels make check-levels check-levels-bad; }
run_handoff_stand_in() { step handoff_stand_in make handoff-stand-in; }
run_unit_rs() { step unit_rs bash tests/unit/run_rs.sh build/ci/unit_rs 1; }
run_unit_lane() { step unit_lane bash tests/unit/run_lane.sh build/ci/unit_lane 1; }
run_unit_port() { step unit_port env BUILD_DIR=build/ci/unit_port bash tests/unit/run_port.sh; }
run_unit_restart() { step unit_restart bash tests/unit/run_restart.sh build/ci/unit_restart; }
run_unit_top() { step unit_top env BUILD_DIR=build/ci/unit_top bash tests/unit/run_top.sh 1; }
run_reset_x() { step reset_x make reset-x; }
run_reset_x_bad() { step reset_x_bad make reset-x-bad; }
run_signoff_port_bench() { step signoff_port_bench signoff run signoff/pcs_port.toml --only lock,design,bench,coverage,mutants --out build/ci/so_port; }
run_signoff_top_bench() { step signoff_top_bench signoff run signoff/pcs_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so_top; }
run_proofs() { step proofs make prove-mutants; }
# Release 1.5's run of the defect tests reads its RTL from the repository's
# history, so it is left to make signoff.
run_defect_tests() { step defect_tests make defect-tests; }
run_survivor_tests() { step survivor_tests make survivor-tests survivor-tests-mutants; }
run_flow() { step flow make ci-flow; }
run_early_port() { step early_port make ci-early-port; }
# The top's early run needs the partition's views only, so they come from its
# clock tree database rather than a routed one.
run_early_top() { step early_top make ci-early-top PORT_ABSTRACT_SOURCE=4_cts; }

order="tools model cases levels handoff_stand_in unit_rs unit_lane unit_port unit_restart unit_top reset_x reset_x_bad proofs signoff_port_bench signoff_top_bench defect_tests survivor_tests flow early_port early_top"

group tools model cases levels handoff_stand_in
if [ -z "$stopped" ]; then
  (group unit_rs unit_lane unit_port unit_restart unit_top reset_x reset_x_bad proofs) &
  (group signoff_port_bench) &
  (group signoff_top_bench) &
  (group defect_tests survivor_tests) &
  (group flow early_port early_top) &
  wait
fi

passed=0
failed=0
failures=""
for name in $order; do
  if [ ! -f "$log/$name.status" ]; then
    echo "FAIL $name (not run)" > "$log/$name.status"
  fi
  cat "$log/$name.status"
  if grep -q "^PASS" "$log/$name.status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    [ -f "$log/$name.log" ] && tail -n 20 "$log/$name.log" | sed 's/^/    /'
  fi
done

echo "CI: $passed passed, $failed failed"
[ -n "$failures" ] && echo "failed steps:$failures"
[ "$failed" -eq 0 ]
