#!/bin/bash
# Unit tests written for mutants that the locked bench lets through (Verilator),
# one PASS or FAIL line per case. With --expect-fail the script succeeds only
# if every bench finishes its checks and fails, as it must on a mutant.
# Usage: tests/unit/run_survivors.sh BUILD_DIR [--rtl RTL_DIR] [--expect-fail]
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
shift
rtl=$root/rtl
expect_fail=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) echo "FAIL unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$build" ] || [ "${build#--}" != "$build" ]; then
  echo "FAIL no build directory given"
  exit 2
fi

for tool in verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing tool: $tool"
    exit 2
  fi
done

# Benches and the RTL files each one needs, package first
benches=(train_count_tb)
declare -A bench_rtl
bench_rtl[train_count_tb]="common/pcs_pkg.sv port/link_training.sv"

for bench in "${benches[@]}"; do
  for file in ${bench_rtl[$bench]}; do
    if [ ! -f "$rtl/$file" ]; then
      echo "FAIL missing file: $rtl/$file"
      exit 2
    fi
  done
  if [ ! -f "$root/tests/unit/$bench.sv" ]; then
    echo "FAIL missing file: $root/tests/unit/$bench.sv"
    exit 2
  fi
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" && pwd)
echo "RTL $rtl"

# Build and run each bench from random flop values with a fixed seed
passed=0
failed=0
bench_failed=()
bench_broken=()
for bench in "${benches[@]}"; do
  files=()
  for file in ${bench_rtl[$bench]}; do
    files+=("$rtl/$file")
  done
  log=$build/$bench.log
  rm -f "$log"
  if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module $bench --Mdir "$build/$bench" -o sim \
      "${files[@]}" "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench build (see $build/$bench.build.log)"
    failed=$((failed + 1))
    bench_broken+=($bench)
    continue
  fi
  timeout 300 "$build/$bench/sim" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
  status=$?

  # Case lines, then the bench's own verdict
  while read -r result name rest; do
    echo "$result $bench $name${rest:+ $rest}"
    if [ "$result" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < <(grep -E "^(PASS|FAIL) " "$log" | grep -v -E "^(PASS|FAIL) $bench( |:|$)")

  # A bench passes on its PASS line alone with a clean exit, and fails on its
  # own FAIL line. A run with neither did not finish its checks.
  if grep -q "^FAIL $bench " "$log"; then
    bench_failed+=($bench)
  elif grep -q "^PASS $bench " "$log"; then
    if [ $status -ne 0 ] || grep -q -E "%(Error|Fatal)" "$log"; then
      echo "FAIL $bench: simulator error or exit $status after its PASS line (log $log)"
      failed=$((failed + 1))
      bench_failed+=($bench)
    fi
  else
    echo "FAIL $bench: run did not finish its checks, exit $status (log $log)"
    failed=$((failed + 1))
    bench_broken+=($bench)
  fi
done

echo "$passed passed, $failed failed"

if [ $expect_fail -eq 1 ]; then
  if [ ${#bench_broken[@]} -ne 0 ]; then
    echo "EXPECTED FAIL CHECK FAIL: ${bench_broken[*]} did not finish, so a failure proves nothing"
    exit 1
  fi
  if [ ${#bench_failed[@]} -ne ${#benches[@]} ]; then
    echo "EXPECTED FAIL CHECK FAIL: a bench passes on $rtl"
    exit 1
  fi
  echo "EXPECTED FAIL CHECK PASS: every bench fails on $rtl"
  exit 0
fi
if [ $failed -ne 0 ] || [ ${#bench_failed[@]} -ne 0 ]; then
  exit 1
fi
exit 0
