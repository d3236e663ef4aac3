#!/bin/bash
# Tests of the defects D1 to D4 of release 1.5 (Verilator), one PASS or FAIL
# line each. With --all-fail the script succeeds only if every test fails,
# which is what release 1.5's RTL must do.
# Usage: tests/unit/run_defects.sh BUILD_DIR [--rtl RTL_DIR] [--all-fail]
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
shift
rtl=${RTL_DIR:-$root/rtl}
all_fail=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --all-fail) all_fail=1; shift ;;
    *) echo "FAIL unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$build" ]; then
  echo "FAIL no build directory given"
  exit 2
fi
jobs=${DEFECTS_JOBS:-4}
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi
kit_ties=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

for tool in verilator timeout xargs; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing tool: $tool"
    exit 2
  fi
done
for file in "$kit_ties" "$rtl/top/pcs_top.sv" "$rtl/port/pcs_port.sv" "$root/tb/pcs_tb_pkg.sv" \
    "$root/tests/unit/top_defects_tb.sv" "$root/tests/unit/port_timeout_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file: $file"
    exit 2
  fi
done
mkdir -p "$build/logs"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" && pwd)
echo "RTL $rtl"

# Builds
sources=("$rtl/common/pcs_pkg.sv" "$root/tests/unit/ICGx1_ASAP7_75t_R.sv")
sources+=($(ls "$rtl"/common/*.sv | grep -v pcs_pkg.sv) "$rtl"/sim/*.v "$rtl"/port/*.sv)
for bench in top_defects_tb port_timeout_tb; do
  files=("${sources[@]}")
  if [ $bench = top_defects_tb ]; then
    files+=("$rtl"/top/*.sv)
  fi
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module $bench --Mdir "$build/$bench" -o sim \
      "${files[@]}" "$kit_ties" "$root/tb/pcs_tb_pkg.sv" "$root/tests/unit/$bench.sv" \
      > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench build (see $build/$bench.build.log)"
    exit 2
  fi
done

# Runs: test name, bench, arguments. Every run starts from random flop values
# with a fixed seed, and assertion failures are counted, not fatal.
runs=$build/runs.txt
: > "$runs"
add_run() {
  echo "$1|$2|$3" >> "$runs"
}
add_run d1_overlap top_defects_tb "+test=d1_overlap +seed=1 +verilator+seed+1"
index=0
for pcs in 0 1 2 3; do
  for fab in 0 1 2 3; do
    for sync in settled random; do
      index=$((index + 1))
      common="+test=d1_start +pcs_state=$pcs +fab_state=$fab +sync=$sync +verilator+seed+$index"
      add_run d1_start top_defects_tb "$common +order=pcs_first"
      add_run d1_start top_defects_tb "$common +order=fab_first"
      add_run d1_start top_defects_tb "$common +order=late_pcs +pcs_cycles=$((65 + ((index - 1) * 37) % 80))"
      add_run d1_start top_defects_tb "$common +order=late_pcs +pcs_cycles=$((144 - ((index - 1) * 23) % 80))"
    done
  done
done
add_run d2_credits top_defects_tb "+test=d2_credits +resets=40 +seed=1 +verilator+seed+1"
for payload in 1 2 3 4 5 6; do
  add_run d3_open_$payload top_defects_tb "+test=d3_open +payload=$payload +seed=1 +verilator+seed+1"
done
add_run d3_start_alone top_defects_tb "+test=d3_open +shape=start_alone +seed=1 +verilator+seed+1"
add_run d3_start_inside top_defects_tb "+test=d3_open +shape=start_inside +seed=1 +verilator+seed+1"
add_run d4_timeout port_timeout_tb "+verilator+seed+1"

number=0
while IFS='|' read -r test bench arguments; do
  number=$((number + 1))
  echo "timeout 600 $build/$bench/sim $arguments +verilator+rand+reset+2 +verilator+error+limit+1000 > $build/logs/$number.log 2>&1"
done < "$runs" | xargs -P "$jobs" -I{} bash -c "{}"

# Verdicts: a run passes with the bench's PASS line and no error of the
# simulator or an assertion, and fails with the bench's own FAIL line. A run
# with neither did not finish its checks.
verdict() {
  if grep -q "^FAIL " "$1"; then
    echo fail
  elif grep -q "^PASS " "$1"; then
    if grep -q "%Error" "$1"; then
      echo fail
    else
      echo pass
    fi
  else
    echo broken
  fi
}

failed=0
passing=()
broken=0
tests=($(cut -d'|' -f1 "$runs" | uniq))
for test in "${tests[@]}"; do
  total=0
  bad=0
  first=""
  number=0
  while IFS='|' read -r name bench arguments; do
    number=$((number + 1))
    if [ "$name" != "$test" ]; then
      continue
    fi
    total=$((total + 1))
    log=$build/logs/$number.log
    result=$(verdict "$log")
    if [ $result = broken ]; then
      broken=1
    fi
    if [ $result != pass ]; then
      bad=$((bad + 1))
      if [ -z "$first" ]; then
        first="$(grep -m1 -E "^FAIL|%Error" "$log" | cut -c1-220) (log $log)"
        if [ $result = broken ]; then
          first="run did not finish its checks (log $log)"
        fi
      fi
    fi
  done < "$runs"
  if [ $bad -eq 0 ]; then
    echo "PASS $test ($total runs)"
    passing+=($test)
  else
    echo "FAIL $test ($bad of $total runs): $first"
    failed=1
  fi
done

if [ $all_fail -eq 1 ]; then
  if [ $broken -ne 0 ]; then
    echo "ALL FAIL CHECK FAIL: a run did not finish its checks, so its failure proves nothing"
    exit 1
  fi
  if [ ${#passing[@]} -ne 0 ]; then
    echo "ALL FAIL CHECK FAIL: passing on $rtl: ${passing[*]}"
    exit 1
  fi
  echo "ALL FAIL CHECK PASS: all ${#tests[@]} tests fail on $rtl"
  exit 0
fi
exit $failed
