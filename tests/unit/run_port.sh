#!/bin/bash
# Port-level tests: the unit testbench (Verilator) and the pcs_port loopback
# at seven lane skews (Icarus, four-state, with the kit's clock gate model).
# Both builds take the revision straps' tie cells from the kit's models.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/tmp/gemsbok-port-units}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_cells=$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_ties=$kit_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$build"
failed=0

# Unit testbench
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module port_units_tb --Mdir "$build/units" -o port_units_tb \
    "$root/rtl/common/pcs_pkg.sv" \
    "$root/rtl/port/event_counter.sv" \
    "$root/rtl/port/port_regs.sv" \
    "$root/rtl/port/revision_strap.sv" \
    "$kit_ties" \
    "$root/rtl/port/link_training.sv" \
    "$root/rtl/port/tx_stripe.sv" \
    "$root/rtl/port/rx_bond.sv" \
    "$root/tests/unit/port_units_tb.sv" > "$build/units_build.log" 2>&1; then
  "$build/units/port_units_tb" > "$build/units.log" 2>&1
fi
if grep -q "^PASS port_units_tb" "$build/units.log" 2>/dev/null; then
  echo "PASS units"
else
  echo "FAIL units (see $build/units.log)"
  failed=1
fi

# Loopback, lane delays in cycles: lane 1 later, lane 0 later, then skews of 24
# to 32 cycles, at which one lane gains codeword lock a codeword or more ahead
# of the other and its first codewords are never paired
if iverilog -g2012 -o "$build/loopback.vvp" -s port_loopback_tb \
    "$root"/rtl/common/*.sv "$root"/rtl/sim/*.v "$root"/rtl/port/*.sv "$kit_cells" "$kit_ties" \
    "$root/tests/unit/port_loopback_tb.sv" > "$build/loopback_build.log" 2>&1; then
  for delays in "3 10" "10 3" "3 35" "35 3" "3 31" "33 1" "20 44"; do
    set -- $delays
    log="$build/loopback_$1_$2.log"
    vvp -n "$build/loopback.vvp" +LANE0_DELAY=$1 +LANE1_DELAY=$2 > "$log" 2>&1
    if grep -q "^PASS port_loopback_tb" "$log"; then
      echo "PASS loopback, lane delays $1 and $2"
    else
      echo "FAIL loopback, lane delays $1 and $2 (see $log)"
      failed=1
    fi
  done
else
  echo "FAIL loopback build (see $build/loopback_build.log)"
  failed=1
fi

exit $failed
