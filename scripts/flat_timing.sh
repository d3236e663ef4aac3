#!/bin/bash
# Flat timing across pcs_top and its pcs_port instances (OpenSTA)
# Usage: scripts/flat_timing.sh [--level top|port] [--modes "func shift"] [--corners "slow fast"]
#          [--sdc MODE=FILE] [--period PS] [--drop-spef INSTANCE] [--kit-liberty] [output folder]
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
level=top
modes="func shift"
corners="slow fast"
period=""
drop=""
kit_liberty=""
out=/var/cache/gemsbok-work/flat
declare -A sdc_override
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --sdc) sdc_override[${2%%=*}]=${2#*=}; shift ;;
    --period) period=$2; shift ;;
    --drop-spef) drop=$2; shift ;;
    --kit-liberty) kit_liberty=1 ;;
    -*) echo "ERROR unknown option $1"; exit 2 ;;
    *) out=$1 ;;
  esac
  shift
done
case $level in
  top) design=pcs_top ;;
  port) design=pcs_port ;;
  *) echo "ERROR unknown level $level"; exit 2 ;;
esac
mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)
limit=${FLAT_TIMEOUT:-3600}

for tool in sta timeout; do
  command -v $tool > /dev/null || { echo "ERROR missing tool $tool"; exit 2; }
done

# Inputs
port_results=${PORT_RESULTS:-$root/build/orfs/results/asap7/pcs_port/base}
top_results=${TOP_RESULTS:-$root/build/orfs/results/asap7/pcs_top/base}
export PORT_NETLIST=$port_results/6_final.v
export PORT_SPEF=$port_results/6_final.spef
export TOP_NETLIST=$top_results/6_final.v
export TOP_SPEF=$top_results/6_final.spef
macro_libs=$flow_home/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
inputs=("$PORT_NETLIST" "$PORT_SPEF")
if [ $level = top ]; then
  macro_libs="$macro_libs $flow_home/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
  inputs+=("$TOP_NETLIST" "$TOP_SPEF")
fi
declare -A sdc
for mode in $modes; do
  sdc[$mode]=${sdc_override[$mode]:-$root/constraints/${design}_$mode.sdc}
  inputs+=("${sdc[$mode]}")
done
inputs+=($macro_libs /opt/signoff/sdc.tcl "$root/flow/scripts/read_corner_libs.tcl" "$root/scripts/flat_timing.tcl")
for file in "${inputs[@]}"; do
  [ -s "$file" ] || { echo "ERROR missing $file"; exit 2; }
done
for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) echo "ERROR unknown corner $corner"; exit 2 ;;
  esac
done
if [ -n "$drop" ] && [ "$drop" != $design ] && ! { [ $level = top ] && [[ $drop =~ ^u_port[0-3]$ ]]; }; then
  echo "ERROR --drop-spef takes $design$([ $level = top ] && echo " or u_port0 to u_port3")"
  exit 2
fi

# A tighter pcs_clk in a copy of the functional constraints
if [ -n "$period" ]; then
  [ -n "${sdc[func]}" ] || { echo "ERROR --period needs the func mode"; exit 2; }
  mkdir -p "$out/sdc"
  copy=$out/sdc/${design}_func_period_$period.sdc
  pattern='^create_clock -name pcs_clk -period [0-9.]+ '
  [ "$(grep -cE "$pattern" "${sdc[func]}")" -eq 1 ] || { echo "ERROR no single pcs_clk period in ${sdc[func]}"; exit 2; }
  sed -E "s/($pattern)/create_clock -name pcs_clk -period $period /" "${sdc[func]}" > "$copy"
  grep -qE "^create_clock -name pcs_clk -period $period " "$copy" || { echo "ERROR period not set in $copy"; exit 2; }
  echo "func constraints: $copy (pcs_clk period $period ps)"
  sdc[func]=$copy
fi

# Sessions, one mode and corner each, one after the other
unset SCAN_EN_FREE TIMING_VIEW
run_session() {
  local mode=$1 corner=$2 folder=$out/$design/$1/$2
  rm -rf "$folder"
  mkdir -p "$folder"
  FLAT_ROOT=$root FLAT_OUT=$folder FLAT_LEVEL=$level FLAT_SDC=${sdc[$mode]} FLAT_DROP_SPEF=$drop FLAT_KIT_LIBERTY=$kit_liberty \
    LIB_CORNER=$corner MACRO_LIBS=$macro_libs FLOW_HOME=$flow_home \
    timeout $limit sta -no_init -no_splash -threads 4 -exit "$root/scripts/flat_timing.tcl" \
    > "$folder/sta.log" 2>&1
  echo $? > "$folder/rc"
}

start=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    run_session $mode $corner
  done
done
seconds=$(( $(date +%s) - start ))

# Results
problems=0
summary=$out/$design/summary.txt
: > "$summary"
report() {
  echo "$*" | tee -a "$summary"
}
problem() {
  report "FAIL $*"
  problems=$((problems + 1))
}

for mode in $modes; do
  for corner in $corners; do
    folder=$out/$design/$mode/$corner
    name="$design $mode $corner"
    rc=$(cat "$folder/rc" 2> /dev/null)
    if [ "$rc" = 124 ]; then
      problem "$name: timed out after $limit s"
    elif [ "$rc" != 0 ]; then
      problem "$name: sta exited with ${rc:-no status}, see $folder/sta.log"
      grep -m 5 "^Error" "$folder/sta.log"
    fi
    # SPEF reader warnings name nets or pins that the netlist lacks.
    spef_warnings=$(grep -cE '^Warning [0-9]+: .*\.spef' "$folder/sta.log")
    [ "$spef_warnings" -eq 0 ] || problem "$name: $spef_warnings warnings while reading parasitics"
    sdc_warnings=$(grep -E '^Warning [0-9]+: ' "$folder/sta.log" | grep -cF "${sdc[$mode]}")
    [ "$sdc_warnings" -eq 0 ] || problem "$name: $sdc_warnings warnings while reading ${sdc[$mode]}"
    result=$folder/result.txt
    if [ ! -f "$result" ] || ! grep -q '^END$' "$result"; then
      problem "$name: result incomplete ($result)"
    fi
    while read -r line; do
      problem "$name: ${line#FAIL }"
    done < <(grep '^FAIL' "$result" 2> /dev/null)
    read -r _ setup_wns setup_tns setup_count < <(grep '^SETUP ' "$result" 2> /dev/null)
    read -r _ hold_wns hold_tns hold_count < <(grep '^HOLD ' "$result" 2> /dev/null)
    read -r _ _ unannotated _ partial _ floating < <(grep '^ANNOTATION ' "$result" 2> /dev/null)
    read -r _ _ clock_pin_count _ _ _ unclocked < <(grep '^CLOCKED ' "$result" 2> /dev/null)
    number='^-?[0-9]+\.[0-9]$'
    if ! [[ $setup_wns =~ $number && $setup_tns =~ $number && $hold_wns =~ $number && $hold_tns =~ $number ]] ||
       ! [[ $setup_count =~ ^[0-9]+$ && $hold_count =~ ^[0-9]+$ ]]; then
      problem "$name: no slack figures in $result"
      continue
    fi
    if ! [[ $unannotated =~ ^[0-9]+$ && $partial =~ ^[0-9]+$ ]]; then
      problem "$name: no annotation figures in $result"
      continue
    fi
    if ! [[ $clock_pin_count =~ ^[0-9]+$ && $unclocked =~ ^[0-9]+$ ]] || [ "$clock_pin_count" -eq 0 ]; then
      problem "$name: no clock pin count in $result"
      continue
    fi
    if [ "$unclocked" -ne "$(wc -l < "$folder/unclocked.rpt")" ]; then
      problem "$name: $folder/unclocked.rpt does not list $unclocked clock pins"
      continue
    fi
    verdict=PASS
    if awk "BEGIN { exit !($setup_wns < 0) }"; then
      problem "$name: setup WNS $setup_wns ps, $setup_count endpoints failing"
      verdict=FAIL
    fi
    if awk "BEGIN { exit !($hold_wns < 0) }"; then
      problem "$name: hold WNS $hold_wns ps, $hold_count endpoints failing"
      verdict=FAIL
    fi
    if [ "$unannotated" -ne 0 ] || [ "$partial" -ne 0 ]; then
      problem "$name: $unannotated unannotated and $partial partially annotated drivers, see $folder/annotation.rpt"
      grep -E '^(UNANNOTATED|PARTIAL) ' "$result" | head -5
      verdict=FAIL
    fi
    if [ "$unclocked" -ne 0 ]; then
      while read -r pin; do
        report "  no clock: $pin"
      done < <(head -10 "$folder/unclocked.rpt")
      verdict=FAIL
    fi
    grep -q '^FAIL' "$result" && verdict=FAIL
    report "$(printf 'SUMMARY %-8s %-5s %-4s setup WNS %7s ps TNS %9s ps (%d failing)  hold WNS %7s ps TNS %9s ps (%d failing)  unannotated %d  no clock %d of %d  %s' \
      $design $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $unannotated $unclocked $clock_pin_count $verdict)"
  done
done

# Clock arrivals at the port registers (ps)
report ""
report "Clock arrivals of pcs_clk (ps), midway between early and late:"
report "$(printf '%-5s %-4s %-9s %9s %6s %9s %9s %9s %9s %9s' mode corner partition clock_pin registers mean min max reference offset)"
for mode in $modes; do
  for corner in $corners; do
    result=$out/$design/$mode/$corner/result.txt
    read -r _ kind reference_count _ < <(grep '^REFERENCE ' "$result" 2> /dev/null)
    count=0
    while read -r _ partition _ pin _ ports _ registers _ mean _ minimum _ maximum _ reference _ offset; do
      report "$(printf '%-5s %-4s %-9s %9s %6s %9s %9s %9s %9s %9s' $mode $corner $partition $pin $registers $mean $minimum $maximum $reference $offset)"
      count=$((count + 1))
    done < <(grep '^ARRIVAL ' "$result" 2> /dev/null)
    expected=$(awk '/^PARTITIONS /{ print $2 }' "$result" 2> /dev/null)
    if [ -z "$expected" ] || [ "$expected" -eq 0 ] || [ $count -ne "$expected" ]; then
      problem "$design $mode $corner: $count arrival rows for ${expected:-no} partitions"
    fi
  done
done
report "reference: mean arrival at $([ $level = top ] && echo "the top's own pcs_clk registers" || echo "every pcs_clk register of the partition")"
report "clock_pin: first cells inside the partition on its pcs_clk net; registers: those behind or ahead of the phy_, tp_ and reg_ ports"

# Clock arrivals at every register of each partition (ps)
report ""
report "Clock arrivals of pcs_clk at every register of the partition (ps):"
report "$(printf '%-5s %-4s %-9s %9s %9s %9s %9s %9s %9s' mode corner partition registers mean min max reference offset)"
for mode in $modes; do
  for corner in $corners; do
    result=$out/$design/$mode/$corner/result.txt
    count=0
    while read -r _ partition _ registers _ mean _ minimum _ maximum _ reference _ offset; do
      report "$(printf '%-5s %-4s %-9s %9s %9s %9s %9s %9s %9s' $mode $corner $partition $registers $mean $minimum $maximum $reference $offset)"
      count=$((count + 1))
    done < <(grep '^INSIDE ' "$result" 2> /dev/null)
    expected=$(awk '/^PARTITIONS /{ print $2 }' "$result" 2> /dev/null)
    if [ -z "$expected" ] || [ "$expected" -eq 0 ] || [ $count -ne "$expected" ]; then
      problem "$design $mode $corner: $count register arrival rows for ${expected:-no} partitions"
    fi
  done
done

# Worst hold endpoints (ps)
report ""
report "Worst hold endpoints (ps):"
for mode in $modes; do
  for corner in $corners; do
    result=$out/$design/$mode/$corner/result.txt
    grep -q '^HOLD_END ' "$result" 2> /dev/null || problem "$design $mode $corner: no hold endpoints in $result"
    while read -r _ slack endpoint startpoint; do
      report "$(printf '%-5s %-4s %7s  %s  from %s' $mode $corner $slack "$endpoint" "$startpoint")"
    done < <(grep '^HOLD_END ' "$result" 2> /dev/null)
  done
done

report ""
report "Run time $seconds s, reports in $out/$design"
if [ $problems -ne 0 ]; then
  report "FLAT TIMING FAIL ($problems problems)"
  exit 1
fi
report "FLAT TIMING PASS"
