#!/bin/bash
# FEC request bench of pcs_port on the RTL, on a netlist, or on the mutant
# Usage: tests/fec_request/run_bench.sh rtl|gates|mutant OUT [NETLIST]
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=$1
out=$2
netlist=$3
threads=${FEC_THREADS:-4}
seeds=${FEC_SEEDS:-1 2}
period_ns=0.969697
limit=300
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mutant_patch=$root/tests/cases/fec_request_code3_only.patch

case $mode in
  rtl|mutant) ;;
  gates) [ -n "$netlist" ] || { echo "ERROR gates needs a netlist"; exit 2; } ;;
  *) echo "ERROR unknown mode '$mode'"; exit 2 ;;
esac
[ -n "$out" ] || { echo "ERROR no output folder"; exit 2; }
for tool in verilator python3 timeout patch; do
  command -v $tool > /dev/null || { echo "ERROR missing tool $tool"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)

bench=("$root/tb/pcs_tb_pkg.sv" "$root/tests/fec_request/pcs_port_fec_request_tb.sv")

# RTL files of designs/pcs_port.json under a source tree
rtl_files() {
  python3 - "$1" "$root/designs/pcs_port.json" << 'EOF'
import glob, json, sys
tree, design = sys.argv[1], sys.argv[2]
for pattern in json.load(open(design))["files"]:
    names = sorted(glob.glob(f"{tree}/{pattern}"))
    if not names:
        sys.exit(f"ERROR no file matches {pattern}")
    print("\n".join(names))
EOF
}

# Models for simulation: the register file, the clock gate of the unit
# benches, and the tie cells of the revision straps. The tie cells come from
# rtl/sim/tie_cells.v where it exists, else from the kit's own models.
rtl_models() {
  echo "$1/rtl/sim/fakeregfile_64x64.v"
  echo "$root/tests/unit/ICGx1_ASAP7_75t_R.sv"
  if [ -f "$1/rtl/sim/tie_cells.v" ]; then
    echo "$1/rtl/sim/tie_cells.v"
  else
    echo "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  fi
}

sources=()
case $mode in
  rtl)
    mapfile -t sources < <(rtl_files "$root" && rtl_models "$root") ;;
  mutant)
    mkdir -p "$out/src"
    cp -r "$root/rtl" "$out/src/rtl" || exit 2
    patch -s -p1 -d "$out/src" --no-backup-if-mismatch < "$mutant_patch" || { echo "ERROR mutant patch does not apply"; exit 2; }
    echo "mutant: $(basename "$mutant_patch") applied to a copy in $out/src"
    diff -r "$root/rtl" "$out/src/rtl"
    mapfile -t sources < <(rtl_files "$out/src" && rtl_models "$out/src") ;;
  gates)
    [ -f "$netlist" ] || { echo "ERROR missing netlist $netlist"; exit 2; }

    # Only the RVT models are shipped as Verilog, so every flavour maps to
    # them. Flop outputs get 0.1 ns, because zero-delay flops race the
    # clock tree's buffers and a flop on a deeper branch would take its
    # neighbour's new value (as in scripts/scan_shift.py).
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
    sed -E 's/^(\s*buf)\s*\(\s*(Q|QN)\s*,/\1 #0.1 (\2,/' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
    grep -q "buf #0.1 (QN," "$out/seq_cells.v" || { echo "ERROR no flop output delayed in the kit's models"; exit 2; }
    sources=("$out/netlist.v" "$out/seq_cells.v" "$root/rtl/sim/fakeregfile_64x64.v")
    for group in AO INVBUF OA SIMPLE; do
      sources+=("$kit/asap7sc7p5t_${group}_RVT_TT_201020.v")
    done ;;
esac
for file in "${sources[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
done

# Build
start=$SECONDS
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-assign unique --x-initial unique \
    --top-module pcs_port_fec_request_tb --Mdir "$out/obj" -o bench \
    "${sources[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  echo "ERROR build failed, see $out/build.log"
  grep "%Error" "$out/build.log" | head -n 10
  exit 2
fi
build_seconds=$((SECONDS - start))

# Runs, one per seed, side by side, each from its own random start
start=$SECONDS
for seed in $seeds; do
  while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  log=$out/seed$seed.log
  { timeout $limit "$out/obj/bench" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed \
      +period_ns=$period_ns > "$log" 2>&1; echo $? > "$log.rc"; } &
done
wait
run_seconds=$((SECONDS - start))

# A run passes with BENCH PASS and no failure line; on the mutant every run
# must fail, on a transmit training block's FEC request
status=0
for seed in $seeds; do
  log=$out/seed$seed.log
  code=$(cat "$log.rc" 2> /dev/null)
  if grep -q "BENCH FAIL\|^ERROR\|%Error" "$log"; then
    verdict=FAIL
  elif [ "$code" = 0 ] && grep -q "^BENCH PASS$" "$log"; then
    verdict=PASS
  else
    verdict=ERROR
  fi
  case $verdict:$code in
    *:124) verdict=ERROR; note="timed out after $limit s" ;;
    ERROR:*) note="exit status ${code:-unknown}, no verdict" ;;
    *) note=$(grep -m 1 "^ERROR" "$log" | cut -c 1-160) ;;
  esac
  echo "$mode seed $seed: BENCH $verdict ${note:+($note)}"
  if [ $mode = mutant ]; then
    if [ $verdict != FAIL ] || ! grep -q "^ERROR.*training block of code [12] .*FEC request 0" "$log"; then
      status=1
    fi
  elif [ $verdict != PASS ]; then
    status=1
  fi
done
echo "build $build_seconds s, runs $run_seconds s, logs in $out"

if [ $mode = mutant ]; then
  [ $status = 0 ] && echo "FEC_REQUEST PASS: the bench fails on the mutant" || echo "FEC_REQUEST FAIL: the mutant was not caught"
else
  [ $status = 0 ] && echo "FEC_REQUEST PASS" || echo "FEC_REQUEST FAIL"
fi
exit $status
