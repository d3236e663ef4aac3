#!/bin/bash
# Usage: stage_power.sh LEVEL ODB OUT [PARTITION_RESULTS]
# Workload power of a placed or clock-tree database. The sign-off command's
# power check simulates the database's netlist on the workload run and then
# stops at extraction, since nothing is routed; its activity file is read with
# placement parasitics by stage_power.tcl.
set -euo pipefail
level=$1 odb=$(realpath "$2") out=$3
shift 3
repo=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$odb" ] || { echo "stage_power: no database $odb"; exit 1; }
netlist=$(dirname "$odb")/1_2_yosys.v
[ -f "$netlist" ] || { echo "stage_power: no netlist $netlist"; exit 1; }

rm -rf "$out"
mkdir -p "$out/tree/build/orfs/results/asap7/$level/base"
out=$(realpath "$out")
for item in design.json designs signoff rtl tb constraints; do
  ln -s "$repo/$item" "$out/tree/$item"
done
ln -s "$repo/build/views" "$out/tree/build/views"
results=$out/tree/build/orfs/results/asap7/$level/base
ln -s "$odb" "$results/6_final.odb"
ln -s "$netlist" "$results/1_2_yosys.v"
touch "$results/6_final.gds"

# The top reads the partition's abstract and views from the partition's results.
extra_libs=""
if [ "$level" = pcs_top ]; then
  partition=$(realpath "${1:?stage_power: pcs_top needs the partition results folder}")
  mkdir -p "$out/tree/build/orfs/results/asap7/pcs_port/base"
  for file in pcs_port.lef 6_final.gds pcs_port_slow.lib pcs_port_typical.lib pcs_port_fast.lib; do
    [ -f "$partition/$file" ] || { echo "stage_power: no $partition/$file"; exit 1; }
    ln -s "$partition/$file" "$out/tree/build/orfs/results/asap7/pcs_port/base/$file"
  done
  extra_libs=$partition/pcs_port_typical.lib
fi

(cd "$out/tree" && signoff run "signoff/$level.toml" --only power --out "$out/signoff" > "$out/signoff.log" 2>&1) || true
activity=$out/signoff/activity/activity.tcl
[ -s "$activity" ] || { echo "stage_power: the workload simulation wrote no activity (see $out/signoff.log)"; exit 1; }

layer=M5
[ "$level" = pcs_top ] && layer=M6
ODB=$odb ACTIVITY=$activity EXTRA_LIBS="$repo/build/views/fakeregfile_64x64.lib $repo/build/views/fakeregfile_128x64.lib $extra_libs" \
  CLOCK_LAYER=$layer FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -no_init -exit -threads 1 "$repo/scripts/stage_power.tcl" > "$out/power.log" 2>&1 \
  || { echo "stage_power: power analysis failed (see $out/power.log)"; exit 1; }
grep -q '^STAGE_POWER_MW' "$out/power.log" || { echo "stage_power: no total in $out/power.log"; exit 1; }
sed -n '/^group/,$p' "$out/power.log"
