#!/bin/bash
# ID read of a pcs_port netlist with the kit's cell models (Verilator)
# Usage: tests/metal_trial/run_id_read.sh OUT NETLIST EXPECTED_ID
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
netlist=$2
expected=$3
threads=${ID_READ_THREADS:-4}
seeds="1 2"
limit=300
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

[ -n "$out" ] || { echo "ERROR no output folder"; exit 2; }
[ -f "$netlist" ] || { echo "ERROR missing netlist $netlist"; exit 2; }
[[ $expected =~ ^[0-9a-fA-F]{4}$ ]] || { echo "ERROR expected ID '$expected' is not four hex digits"; exit 2; }
for tool in verilator timeout; do
  command -v $tool > /dev/null || { echo "ERROR missing tool $tool"; exit 2; }
done
mkdir -p "$out/src" || exit 2
out=$(cd "$out" && pwd)

# Cell models as in tests/fec_request/run_bench.sh: every flavour maps to the
# RVT models, and flop outputs get 0.1 ns so that they don't race the clock
# tree's buffers.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/src/netlist.v"
sed -E 's/^(\s*buf)\s*\(\s*(Q|QN)\s*,/\1 #0.1 (\2,/' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/src/seq_cells.v"
grep -q "buf #0.1 (QN," "$out/src/seq_cells.v" || { echo "ERROR no flop output delayed in the kit's models"; exit 2; }
sources=("$out/src/netlist.v" "$out/src/seq_cells.v" "$root/rtl/sim/fakeregfile_64x64.v")
for group in AO INVBUF OA SIMPLE; do
  sources+=("$kit/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
sources+=("$root/tests/metal_trial/id_read_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
done

# Build, unless the same sources were built here before. The bench runs for
# some 40 cycles, so the model is compiled without optimization, which takes
# 2 minutes instead of 7 at this size.
digest=$(cat "${sources[@]}" | sha1sum | cut -d " " -f 1)
start=$SECONDS
if [ -x "$out/obj/bench" ] && [ "$(cat "$out/sources.sha1" 2> /dev/null)" = "$digest" ]; then
  echo "build of $netlist reused from $out/obj"
else
  rm -rf "$out/obj" "$out/sources.sha1"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --x-assign unique --x-initial unique -CFLAGS -O0 \
      --top-module id_read_tb --Mdir "$out/obj" -o bench "${sources[@]}" > "$out/build.log" 2>&1; then
    echo "ERROR build failed, see $out/build.log"
    grep "%Error" "$out/build.log" | head -n 10
    exit 2
  fi
  echo "$digest" > "$out/sources.sha1"
fi
build_seconds=$((SECONDS - start))

# One run per seed, each from its own random start
runs=$out/runs_$expected
rm -rf "$runs"
mkdir -p "$runs"
status=0
for seed in $seeds; do
  log=$runs/seed$seed.log
  timeout $limit "$out/obj/bench" +expected_id=$expected +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  code=$?
  if [ $code = 0 ] && grep -q "^ID READ PASS: " "$log" && ! grep -q "^ERROR\|%Error" "$log"; then
    verdict=PASS
  elif grep -q "^ID READ FAIL" "$log"; then
    verdict=FAIL
    status=1
  else
    verdict=ERROR
    status=1
  fi
  echo "seed $seed: $verdict $(grep -m 1 "^ERROR\|^ID READ" "$log")"
  [ $code = 124 ] && echo "seed $seed: timed out after $limit s"
done
echo "build $build_seconds s, logs in $runs"

[ $status = 0 ] && echo "ID_READ PASS $expected $netlist" || echo "ID_READ FAIL $expected $netlist"
exit $status
