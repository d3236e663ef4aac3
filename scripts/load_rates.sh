#!/bin/bash
# Load rate of each lane register bank on the workload run of the pcs_port
# testbench (Verilator, monitors bound from scripts/load_monitor.sv).
# Usage: scripts/load_rates.sh [build folder] [table]
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-/tmp/gemsbok-load-rates}
table=${2:-$build/load_rates.txt}
mkdir -p "$build" || exit 2
kit_ties=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH \
  --top-module pcs_port_tb --Mdir "$build/obj" -o sim \
  "$root/tb/pcs_tb_pkg.sv" \
  "$root/rtl/common/pcs_pkg.sv" "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$root"/rtl/common/clock_gate.sv \
  "$root"/rtl/common/reset_sync.sv "$root"/rtl/common/sync_2ff.sv "$root"/rtl/common/sram_2p_64x64.sv \
  "$root"/rtl/sim/fakeregfile_64x64.v "$root"/rtl/port/*.sv "$kit_ties" \
  "$root/scripts/load_monitor.sv" "$root/tb/pcs_port_tb.sv" > "$build/build.log" 2>&1 \
  || { echo "FAIL build, see $build/build.log"; exit 1; }

"$build/obj/sim" +test=workload > "$build/workload.log" 2>&1
grep -q "^BENCH PASS" "$build/workload.log" || { echo "FAIL workload run, see $build/workload.log"; exit 1; }
grep -c "^LOAD " "$build/workload.log" | grep -qv "^0$" || { echo "FAIL no load counts in $build/workload.log"; exit 1; }

# One row per bank, both lanes summed. A bank that never loads fails the run,
# because a misspelt signal in a bind becomes an implicit net that stays 0.
awk '
  /^LOAD / {
    path = $2
    sub(/\.u_load_[a-z0-9_]*$/, "", path)
    sub(/^.*g_lane\[[01]\]\./, "", path)
    bank = $3
    for (i = 4; i < NF - 3; i++) bank = bank " " $i
    key = path "|" bank
    if (!(key in flops)) order[n++] = key
    flops[key] += $(NF - 3)
    cycles[key] += $(NF - 2)
    loads[key] += $(NF - 1)
    changes[key] += $NF
  }
  END {
    printf "%-36s %-34s %6s %8s %8s\n", "unit", "bank", "flops", "loads", "changes"
    for (i = 0; i < n; i++) {
      key = order[i]
      split(key, part, "|")
      if (cycles[key] == 0 || loads[key] == 0) { print "FAIL no cycles or no loads for " key; exit 1 }
      printf "%-36s %-34s %6d %8.3f %8.3f\n", part[1], part[2], flops[key], loads[key] / cycles[key], changes[key] / cycles[key]
    }
  }' "$build/workload.log" > "$table" || { cat "$table"; exit 1; }
grep -m1 "^cycles" "$build/workload.log" >> "$table"
cat "$table"
