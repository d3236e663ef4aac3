#!/bin/bash
# pcs_port restart tests: the reset test four-state (Icarus, with the kit's
# clock gate), and every test from a random start state (Verilator). Both
# builds take the revision straps' tie cells from the kit's models.
# Usage: tests/unit/run_restart.sh [build directory] [RTL directory]
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-/tmp/gemsbok-restart}
rtl=${2:-$root/rtl}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_cells=$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_ties=$kit_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
bench="$root/tests/unit/port_restart_tb.sv"
mkdir -p "$build"
build=$(cd "$build" && pwd)
failed=0

for tool in iverilog vvp verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing tool: $tool"
    exit 1
  fi
done
for file in "$kit_cells" "$kit_ties" "$bench" "$rtl/port/pcs_port.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file: $file"
    exit 1
  fi
done

# The four-state run goes alongside the Verilator build, one thread each
(
  if iverilog -g2012 -o "$build/restart.vvp" -s port_restart_tb \
      "$rtl"/common/*.sv "$rtl"/sim/*.v "$rtl"/port/*.sv "$kit_cells" "$kit_ties" "$bench" > "$build/icarus_build.log" 2>&1; then
    vvp -n "$build/restart.vvp" +test=reset_idle +cases="$root/tests/cases" > "$build/icarus_reset_idle.log" 2>&1
  else
    echo "FAIL port_restart_tb build" > "$build/icarus_reset_idle.log"
  fi
) &
icarus=$!

# The bench's line decoder unrolls into a very large model, so loops stay
# rolled and the C++ is built without optimization: about 15 s instead of
# over a minute, and the runs still take a second or two each.
if verilator --binary --timing --assert -j 1 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module port_restart_tb --Mdir "$build/verilator" -o sim \
    "$rtl"/common/pcs_pkg.sv "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" \
    $(ls "$rtl"/common/*.sv | grep -v pcs_pkg.sv) "$rtl"/sim/*.v "$rtl"/port/*.sv "$kit_ties" "$bench" \
    > "$build/verilator_build.log" 2>&1; then
  for seed in 7 31; do
    for test in reset_idle enable fec lock_loss; do
      log="$build/verilator_${test}_$seed.log"
      "$build/verilator/sim" +test=$test +cases="$root/tests/cases" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
      if grep -q "^PASS port_restart_tb $test" "$log"; then
        echo "PASS $test, random start state, seed $seed (Verilator)"
      else
        echo "FAIL $test, random start state, seed $seed (see $log)"
        failed=1
      fi
    done
  done
else
  echo "FAIL Verilator build (see $build/verilator_build.log)"
  failed=1
fi

wait $icarus
log="$build/icarus_reset_idle.log"
if grep -q "^PASS port_restart_tb reset_idle" "$log"; then
  echo "PASS reset_idle, four-state (Icarus)"
else
  echo "FAIL reset_idle, four-state (see $log and $build/icarus_build.log)"
  failed=1
fi

exit $failed
