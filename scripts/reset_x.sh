#!/bin/bash
# Four-state reset simulation of pcs_port and pcs_top (Icarus)
# Usage: scripts/reset_x.sh [--mutant | --gates] [--level port|top] [--short] [output folder]
# RTL_DIR and TB_DIR take the RTL and the benches from another tree, PORT_NETLIST
# and TOP_NETLIST the synthesized netlists, RESET_X_JOBS the runs at a time and
# RESET_X_LIMIT_CYCLES a shorter limit of each run.
root=$(cd "$(dirname "$0")/.." && pwd)
mutant=0
gates=0
short=0
levels="port top"
out=/var/cache/gemsbok-work/resetx
while [ $# -gt 0 ]; do
  case $1 in
    --mutant) mutant=1 ;;
    --gates) gates=1 ;;
    --short) short=1 ;;
    --level)
      case $2 in
        port|top) levels=$2 ;;
        *) echo "ERROR --level takes port or top"; exit 2 ;;
      esac
      shift ;;
    -*) echo "ERROR unknown option $1"; exit 2 ;;
    *) out=$1 ;;
  esac
  shift
done
[ $mutant -eq 1 ] && [ $gates -eq 1 ] && { echo "ERROR --mutant is a copy of the RTL, so it takes no --gates"; exit 2; }
[ $mutant -eq 1 ] && short=1
at_once=${RESET_X_JOBS:-4}
[[ $at_once =~ ^[1-9][0-9]*$ ]] || { echo "ERROR RESET_X_JOBS must be a positive count"; exit 2; }
[[ ${RESET_X_LIMIT_CYCLES:-1} =~ ^[1-9][0-9]*$ ]] || { echo "ERROR RESET_X_LIMIT_CYCLES must be a positive count"; exit 2; }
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

# A run that passes ends in about 4,000 (pcs_port) to 5,600 (pcs_top) cycles.
# Each is stopped at the most that a passing run of its bench can take (both
# link waits at their 20,000-cycle limit, twice its reset, four times its run
# cycles and 5,000 cycles of register traffic). The bench's output table is
# then printed as it stands, so that an output already seen unknown still
# fails the run, and the run is an error otherwise.
cat > "$out/run_limit.sv" << 'EOF'
`timescale 1ns/1ps
module reset_x_run_limit;
  int limit_ns;
  initial begin
    if (!$value$plusargs("LIMIT_NS=%d", limit_ns)) begin
      $display("RESET_X ERROR no +LIMIT_NS");
      $finish;
    end
    #(limit_ns);
    `RESET_X_BENCH.report();
    $display("RESET_X ERROR stopped at the run's limit of %0d ns", limit_ns);
    $finish;
  end
endmodule
EOF

# Builds. Icarus has no concurrent assertions, so the one-bit check of the
# Gray pointers is left out here (the Verilator unit bench of the top runs it).
build() {
  local name=$1 top=$2
  shift 2
  if ! iverilog -g2012 -gsupported-assertions -o "$out/$name.vvp" -s "$top" -s reset_x_run_limit \
      -DRESET_X_BENCH="$top" "$@" "$out/run_limit.sv" > "$out/$name.build.log" 2>&1; then
    echo "ERROR build $name failed, see $out/$name.build.log"
    tail -n 20 "$out/$name.build.log"
    exit 2
  fi
}

# The kit's clock gate, and its tie cells for the revision straps
kit_seq=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_simple=$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
if [ $gates -eq 0 ]; then
  for level in $levels; do
    if [ $level = port ]; then
      build port reset_x_port_tb "${port_files[@]}" "$kit_seq" "$kit_simple" "$tb/reset_x_port_tb.sv"
    else
      build top reset_x_top_tb "${top_files[@]}" "$kit_seq" "$kit_simple" "$tb/reset_x_top_tb.sv"
    fi
  done
fi

# The synthesized netlists, with every threshold flavour mapped to the RVT
# models of the kit because only those are shipped as Verilog. The top's
# netlist holds pcs_port as a black box, which the partition's netlist fills.
if [ $gates -eq 1 ]; then
  port_netlist=${PORT_NETLIST:-$root/build/orfs/results/asap7/pcs_port/base/1_2_yosys.v}
  top_netlist=${TOP_NETLIST:-$root/build/orfs/results/asap7/pcs_top/base/1_2_yosys.v}
  gate_models=("$kit_seq")
  for group in AO INVBUF OA SIMPLE; do
    gate_models+=("$cells/asap7sc7p5t_${group}_RVT_TT_201020.v")
  done
  netlists=("$port_netlist")
  [[ " $levels " = *" top "* ]] && netlists+=("$top_netlist")
  for file in "${gate_models[@]}" "${netlists[@]}" "$rtl/sim/fakeregfile_64x64.v" "$rtl/sim/fakeregfile_128x64.v"; do
    [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
  done
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$port_netlist" > "$out/pcs_port_gates.v"
  for level in $levels; do
    if [ $level = port ]; then
      build port_netlist reset_x_port_tb "$rtl/common/pcs_pkg.sv" "$rtl/sim/fakeregfile_64x64.v" "${gate_models[@]}" \
        "$out/pcs_port_gates.v" "$tb/reset_x_port_tb.sv"
    else
      sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$top_netlist" > "$out/pcs_top_gates.v"
      build top_netlist reset_x_top_tb "$rtl/common/pcs_pkg.sv" "$rtl/sim/fakeregfile_64x64.v" \
        "$rtl/sim/fakeregfile_128x64.v" "${gate_models[@]}" "$out/pcs_port_gates.v" "$out/pcs_top_gates.v" \
        "$tb/reset_x_top_tb.sv"
    fi
  done
fi

# Runs: PHY words of zero or looped back, each reset at its minimum length and
# four times that (--short: zero and the minimum only)
declare -A minimum=([port]=16 [top]=64)
run_cycles=300
runs=()
for level in $levels; do
  kind=$level
  [ $gates -eq 1 ] && kind=${level}_netlist
  for line in zero loopback; do
    for length in ${minimum[$level]} $((4 * ${minimum[$level]})); do
      if [ $short -eq 0 ] || { [ $line = zero ] && [ $length -eq ${minimum[$level]} ]; }; then
        runs+=("$kind $line $length")
      fi
    done
  done
done

# Hang guard in seconds, about ten times the slowest passing run of each kind
# on the slower build machine: pcs_port netlist 163 s there, pcs_top RTL 32 s
# and netlist 411 s on one about twice as fast. A run that reaches it fails.
declare -A guard=([port]=600 [top]=900 [port_netlist]=1800 [top_netlist]=9000)

start=$SECONDS
for run in "${runs[@]}"; do
  set -- $run
  cycles=${RESET_X_LIMIT_CYCLES:-$((2 * 20000 + 2 * $3 + 4 * run_cycles + 5000))}
  limit_ns=$(awk -v cycles=$cycles 'BEGIN { printf "%.0f", cycles * 0.969697 }')
  plusargs=(+RESET_CYCLES=$3 +RUN_CYCLES=$run_cycles +LIMIT_NS=$limit_ns)
  [ $2 = loopback ] && plusargs+=(+LOOPBACK)
  while [ "$(jobs -r | wc -l)" -ge "$at_once" ]; do
    wait -n
  done
  log=$out/$1_$2_$3.log
  rm -f "$log.rc"
  {
    began=$SECONDS
    timeout ${guard[$1]} vvp -n "$out/$1.vvp" "${plusargs[@]}" > "$log" 2>&1
    echo "$? $((SECONDS - began))" > "$log.rc"
  } &
done
wait

# Per output over all runs, then one line a run
status=0
printf "%-12s %-24s %5s %9s %8s\n" level output runs samples unknown
for run in "${runs[@]}"; do
  set -- $run
  grep "^OUTPUT" "$out/$1_$2_$3.log" | tail -n +2 | sed "s/^OUTPUT/$1/"
done | awk '{key = $1 " " $2; if (!(key in runs)) order[n++] = key; runs[key]++; samples[key] += $3; unknown[key] += $4}
  END {for (i = 0; i < n; i++) {split(order[i], part, " ");
    printf "%-12s %-24s %5d %9d %8d\n", part[1], part[2], runs[order[i]], samples[order[i]], unknown[order[i]]}}'
echo "* sampled only while fabN_rx_valid is 1, since it has no reset and is defined only then"

# A run is judged by the bench's own last line, which it prints just before
# $finish, and anything else there is an error. An output seen unknown fails
# the run even when the bench also counted errors or the run was stopped.
declare -A level_name=([port]="pcs_port RTL" [top]="pcs_top RTL" [port_netlist]="pcs_port netlist"
  [top_netlist]="pcs_top netlist")
for run in "${runs[@]}"; do
  set -- $run
  log=$out/$1_$2_$3.log
  code=
  seconds=
  [ -f "$log.rc" ] && read -r code seconds < "$log.rc"
  result=$(tail -n 2 "$log" | head -n 1)
  outputs=$(grep -c "^OUTPUT" "$log")
  if [ "$code" = 124 ]; then
    result="RESET_X ERROR no end after ${guard[$1]} s"
  elif [ "$code" != 0 ]; then
    result="RESET_X ERROR simulator exit status ${code:-unknown}"
  elif ! tail -n 1 "$log" | grep -q '\$finish called at'; then
    result="RESET_X ERROR the log does not end at \$finish, see $log"
  fi
  unknown=$(awk '$1 == "OUTPUT" && $4 ~ /^[0-9]+$/ && $4 > 0' "$log" | wc -l)
  if [ "$code" = 0 ] && [[ $result = "RESET_X ERROR"* ]] && [ "$unknown" -gt 0 ]; then
    result="RESET_X FAIL $unknown outputs unknown after reset (${result#RESET_X ERROR })"
  fi
  case $result in
    "RESET_X PASS"*)
      [ "$outputs" -gt 1 ] || { result="RESET_X ERROR no output table"; status=2; } ;;
    "RESET_X FAIL"*)
      [ $status -eq 2 ] || status=1 ;;
    "RESET_X ERROR"*)
      status=2 ;;
    *)
      result="RESET_X ERROR no result as its last line, see $log"
      status=2 ;;
  esac
  printf "%-17s PHY %-8s reset %3d cycles: %s (%s s)\n" "${level_name[$1]}" "$2" "$3" "${result#RESET_X }" "${seconds:-?}"
  if [ "${result#RESET_X PASS}" = "$result" ]; then
    grep "^ERROR\|^OUTPUT.* ns, value" "$log" | sed 's/^OUTPUT /    /; s/^ERROR/    ERROR/' | head -n 30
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
