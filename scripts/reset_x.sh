#!/bin/bash
# Four-state reset simulation of pcs_port and pcs_top (Icarus)
# Usage: scripts/reset_x.sh [--mutant] [--gates] [output folder]
# RTL_DIR and TB_DIR take the RTL and the benches from another tree
root=$(cd "$(dirname "$0")/.." && pwd)
mutant=0
gates=0
out=/var/cache/gemsbok-work/resetx
for arg in "$@"; do
  case $arg in
    --mutant) mutant=1 ;;
    --gates) gates=1 ;;
    -*) echo "ERROR unknown option $arg"; exit 2 ;;
    *) out=$arg ;;
  esac
done
mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
tb=${TB_DIR:-$root/tb}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "ERROR missing tool $tool"; exit 2; }
done
for file in "$tb/reset_x_port_tb.sv" "$tb/reset_x_top_tb.sv" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; do
  [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
done

# RTL under test, or a copy whose training state has lost its reset
rtl=${RTL_DIR:-$root/rtl}
if [ $mutant -eq 1 ]; then
  rm -rf "$out/mutant"
  mkdir -p "$out/mutant"
  cp -r "$root/rtl" "$out/mutant/rtl" || exit 2
  rtl=$out/mutant/rtl
  pattern='^      state <= STATE_LOCK;$'
  [ "$(grep -c "$pattern" "$rtl/port/link_training.sv")" -eq 1 ] || { echo "ERROR mutation site not found"; exit 2; }
  sed -i "/$pattern/d" "$rtl/port/link_training.sv"
  [ "$(grep -c "$pattern" "$rtl/port/link_training.sv")" -eq 0 ] || { echo "ERROR mutation not applied"; exit 2; }
  echo "mutant: reset of the training state removed in $rtl/port/link_training.sv"
  diff "$root/rtl/port/link_training.sv" "$rtl/port/link_training.sv"
fi

port_files=("$rtl/common/pcs_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/sim/*.v "$rtl"/port/*.sv; do
  [ "$(basename "$file")" = pcs_pkg.sv ] || port_files+=("$file")
done
top_files=("${port_files[@]}" "$rtl"/top/*.sv)
for file in "${top_files[@]}"; do
  [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
done

# Builds. Icarus has no concurrent assertions, so the one-bit check of the
# Gray pointers is left out here (the Verilator unit bench of the top runs it).
build() {
  local name=$1 top=$2
  shift 2
  if ! iverilog -g2012 -gsupported-assertions -o "$out/$name.vvp" -s "$top" "$@" > "$out/$name.build.log" 2>&1; then
    echo "ERROR build $name failed, see $out/$name.build.log"
    tail -n 20 "$out/$name.build.log"
    exit 2
  fi
}

# The kit's clock gate, and its tie cells for the revision straps
kit_seq=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_simple=$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
build port reset_x_port_tb "${port_files[@]}" "$kit_seq" "$kit_simple" "$tb/reset_x_port_tb.sv"
build top reset_x_top_tb "${top_files[@]}" "$kit_seq" "$kit_simple" "$tb/reset_x_top_tb.sv"

# The synthesized partition, with every threshold flavour mapped to the RVT
# models of the kit because only those are shipped as Verilog
netlist=${PORT_NETLIST:-$root/build/orfs/results/asap7/pcs_port/base/1_2_yosys.v}
if [ $gates -eq 1 ]; then
  [ -f "$netlist" ] || { echo "ERROR missing netlist $netlist"; exit 2; }
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/pcs_port_gates.v"
  gate_models=()
  for group in AO INVBUF OA SIMPLE; do
    gate_models+=("$cells/asap7sc7p5t_${group}_RVT_TT_201020.v")
  done
  for file in "${gate_models[@]}" "$rtl/sim/fakeregfile_64x64.v"; do
    [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
  done
  build gates reset_x_port_tb "$rtl/common/pcs_pkg.sv" "$rtl/sim/fakeregfile_64x64.v" "${gate_models[@]}" \
    "$kit_seq" "$out/pcs_port_gates.v" "$tb/reset_x_port_tb.sv"
fi

# Runs: PHY words of zero or looped back, each reset at its minimum length and
# four times that, four at a time
port_reset=16
top_reset=64
run_cycles=300
runs=()
for level in port top; do
  minimum=$port_reset
  [ $level = top ] && minimum=$top_reset
  for line in zero loopback; do
    for length in $minimum $((4 * minimum)); do
      if [ $mutant -eq 0 ] || { [ $line = zero ] && [ $length -eq $minimum ]; }; then
        runs+=("$level $line $length")
      fi
    done
  done
done
if [ $gates -eq 1 ]; then
  for line in zero loopback; do
    for length in $port_reset $((4 * port_reset)); do
      runs+=("gates $line $length")
    done
  done
fi

limit=150
start=$SECONDS
for run in "${runs[@]}"; do
  set -- $run
  plusargs=(+RESET_CYCLES=$3 +RUN_CYCLES=$run_cycles)
  [ $2 = loopback ] && plusargs+=(+LOOPBACK)
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do
    wait -n
  done
  log=$out/$1_$2_$3.log
  rm -f "$log.rc"
  { timeout $limit vvp -n "$out/$1.vvp" "${plusargs[@]}" > "$log" 2>&1; echo $? > "$log.rc"; } &
done
wait

# Per output over all runs, then one line a run
status=0
printf "%-8s %-24s %5s %9s %8s\n" level output runs samples unknown
for run in "${runs[@]}"; do
  set -- $run
  grep "^OUTPUT" "$out/$1_$2_$3.log" | tail -n +2 | sed "s/^OUTPUT/$1/"
done | awk '{key = $1 " " $2; if (!(key in runs)) order[n++] = key; runs[key]++; samples[key] += $3; unknown[key] += $4}
  END {for (i = 0; i < n; i++) {split(order[i], part, " ");
    printf "%-8s %-24s %5d %9d %8d\n", part[1], part[2], runs[order[i]], samples[order[i]], unknown[order[i]]}}'
echo "* sampled only while fabN_rx_valid is 1, since it has no reset and is defined only then"

declare -A level_name=([port]="pcs_port RTL" [top]="pcs_top RTL" [gates]="pcs_port netlist")
for run in "${runs[@]}"; do
  set -- $run
  log=$out/$1_$2_$3.log
  result=$(grep "^RESET_X" "$log" | tail -n 1)
  outputs=$(grep -c "^OUTPUT" "$log")
  code=$(cat "$log.rc" 2> /dev/null)
  if [ "$code" = 124 ]; then
    result="RESET_X ERROR timed out after $limit s"
  elif [ "$code" != 0 ]; then
    result="RESET_X ERROR simulator exit status ${code:-unknown}"
  fi
  case $result in
    "RESET_X PASS"*)
      [ "$outputs" -gt 1 ] || { result="RESET_X ERROR no output table"; status=2; } ;;
    "RESET_X FAIL"*)
      [ $status -eq 2 ] || status=1 ;;
    *)
      [ -n "$result" ] || result="RESET_X ERROR no result, see $log"
      status=2 ;;
  esac
  printf "%-17s PHY %-8s reset %3d cycles: %s\n" "${level_name[$1]}" "$2" "$3" "${result#RESET_X }"
  if [ "${result#RESET_X PASS}" = "$result" ]; then
    grep "^ERROR\|^OUTPUT.* ns, value" "$log" | sed 's/^OUTPUT /    /; s/^ERROR/    ERROR/' | head -n 20
  fi
done
echo "runs ${#runs[@]}, $((SECONDS - start)) s, logs in $out"

# 1 when an output was unknown, 2 when a run could not decide
case $status in
  0) echo "RESET_X PASS" ;;
  1) echo "RESET_X FAIL" ;;
  *) echo "RESET_X ERROR" ;;
esac
exit $status
