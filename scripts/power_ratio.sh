#!/bin/bash
set -euo pipefail

if [ $# -ne 6 ]; then
  echo "usage: power_ratio.sh NETLIST.v SS.spef TT.spef IDLE.vcd QUARTER.vcd WORKLOAD.vcd"
  exit 1
fi
netlist=$(realpath -m "$1")
declare -A spef=([SS]=$(realpath -m "$2") [TT]=$(realpath -m "$3"))
declare -A vcd=([idle]=$(realpath -ms "$4") [quarter]=$(realpath -ms "$5") [workload]=$(realpath -ms "$6"))
cd "$(dirname "$0")/.."

for tool in sta python3 awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL power_ratio: $tool not found"
    exit 1
  fi
done
for file in "$netlist" "${spef[@]}" "${vcd[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL power_ratio: no file $file"
    exit 1
  fi
done

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export NETLIST=$netlist SDC=$PWD/flow/sdc/func.sdc
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export TOP MACROS

# operating point of each corner's standard-cell libraries; the srams have a typical-only view at every corner
declare -A corner
for library_corner in SS TT; do
  libraries=$(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${library_corner}_nldm_2*.lib* 2> /dev/null || true)
  points=$(for library in $libraries; do
    { zcat -f "$library" || true; } | awk -F '[:;]' '
      /^ *nom_voltage/ { voltage = $2 + 0 }
      /^ *nom_temperature/ { temperature = $2 + 0 }
      voltage != "" && temperature != "" { printf "%g V, %g C\n", voltage, temperature; exit }'
  done | sort | uniq -c)
  if [ "$(echo "$points" | grep -c .)" != 1 ] || [ "$(echo "$points" | awk '{print $1}')" != 15 ] || [ "$(echo $libraries | wc -w)" != 15 ]; then
    echo "FAIL power_ratio: the $library_corner libraries do not share one operating point: $(echo $points)"
    exit 1
  fi
  corner[$library_corner]=$(echo "$points" | sed 's/^ *[0-9]* //')
done
if [ "${corner[SS]}" != "0.63 V, 100 C" ]; then
  echo "FAIL power_ratio: the SS libraries are at ${corner[SS]}, not the specification's 0.63 V, 100 C"
  exit 1
fi

# the bench run of each dump, as gate_activity.sh records it beside the dump, checked against the dump's own times
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
declare -A window
declare -A load=([idle]="clocks running, no burst" [quarter]="one burst per 10,800 cycles" [workload]="sustained full load")
mismatch=()
for run in idle quarter workload; do
  record=$(realpath "${vcd[$run]}").window
  if [ ! -f "$record" ]; then
    echo "FAIL power_ratio: ${vcd[$run]} has no record of its bench run in $record"
    exit 1
  fi
  read -r _ test _ from from_ns _ to to_ns < "$record"
  first_ps=$({ grep -m 1 '^#[0-9]' "${vcd[$run]}" || true; } | cut -c 2-)
  last_ps=$(tail -c 65536 "${vcd[$run]}" | sed -n 's/^#\([0-9]*\)$/\1/p' | tail -n 1)
  if [ -z "$first_ps" ] || [ -z "$last_ps" ] || [ "$((first_ps / 1000)) $((last_ps / 1000))" != "$from_ns $to_ns" ]; then
    echo "FAIL power_ratio: ${vcd[$run]} runs from ${first_ps:-?} to ${last_ps:-?} ps, and $record gives $from_ns to $to_ns ns"
    exit 1
  fi
  cycles=$(awk -v span=$((to_ns - from_ns)) -v period="$period" 'BEGIN { printf "%.0f", span / period }')
  if [ "$from" = start ]; then
    window[$run]="bench test $test, whole run with its start-up and drain, 0 to $to_ns ns, $cycles core cycles"
  else
    window[$run]="bench test $test, FIGURE $from to FIGURE $to, $from_ns to $to_ns ns, $cycles core cycles"
  fi
  if [ "$test" != "$run" ]; then
    mismatch+=("FAIL power_ratio/window: the $run power comes from a dump of bench test $test")
  fi
done

# one session a run and corner, so that no activity is left over from another
declare -A pids
for library_corner in SS TT; do
  for run in idle quarter workload; do
    LIBRARY_CORNER=$library_corner SPEF=${spef[$library_corner]} VCD=${vcd[$run]} WORK=${vcd[$run]%.vcd}.$library_corner.power \
      timeout 1800 sta -no_init -exit scripts/power_ratio.tcl > "${vcd[$run]%.vcd}.$library_corner.power.log" 2>&1 &
    pids[$library_corner.$run]=$!
  done
done
declare -A milliwatts
status=0
for library_corner in SS TT; do
  for run in idle quarter workload; do
    log=${vcd[$run]%.vcd}.$library_corner.power.log
    if ! wait "${pids[$library_corner.$run]}"; then
      echo "FAIL power_ratio: the $run session at $library_corner stopped: $(grep -m 1 '^Error' "$log" || tail -n 1 "$log")"
      status=1
      continue
    fi
    line=$(grep '^standard_cells_mw ' "$log" || true)
    if [ -z "$line" ] || [ "$(grep -c '^leakage_mw ' "$log")" != 3 ] || [ "$(grep -c '^dynamic_mw ' "$log")" != 8 ]; then
      echo "FAIL power_ratio: the $run session at $library_corner printed no power or no breakdown, see $log"
      status=1
      continue
    fi
    milliwatts[$library_corner.$run]=$(echo "$line" | awk '{print $2}')
    echo "$run at $library_corner: $line"
  done
done
if [ $status -ne 0 ]; then
  exit 1
fi

echo "corner SS (${corner[SS]}) judges the ratios, on ${spef[SS]}; TT (${corner[TT]}) is given beside it, on ${spef[TT]}"
for run in workload quarter idle; do
  echo "$run (${load[$run]}): ${window[$run]}"
done
echo "standard cells only, without the srams, and an estimate because the srams' typical-only views load and drive these cells"

# breakdown at SS: leakage by flavour at idle and full load, and idle dynamic power by clock stage
for run in idle workload; do
  log=${vcd[$run]%.vcd}.SS.power.log
  echo "SS $run leakage by flavour: $(awk '/^leakage_mw/ { printf "%s %.3f mW (%d cells)  ", $2, $3, $5; total += $3 } END { printf "total %.3f mW", total }' "$log")"
done
echo "SS idle dynamic power by clock stage: $(awk '/^dynamic_mw/ { printf "%s %.3f  ", $2, $3; total += $3 } END { printf "total %.3f mW", total }' "${vcd[idle]%.vcd}.SS.power.log")"

for line in "${mismatch[@]}"; do
  echo "$line"
done
for library_corner in TT SS; do
  awk -v corner=$library_corner -v idle="${milliwatts[$library_corner.idle]}" -v quarter="${milliwatts[$library_corner.quarter]}" -v full="${milliwatts[$library_corner.workload]}" 'BEGIN {
    printf "standard-cell power at %s: idle %.3f mW (%.1f%%), quarter load %.3f mW (%.1f%%), full load %.3f mW (estimate)\n", corner, idle, 100 * idle / full, quarter, 100 * quarter / full, full
  }'
done
awk -v idle="${milliwatts[SS.idle]}" -v quarter="${milliwatts[SS.quarter]}" -v full="${milliwatts[SS.workload]}" -v windows=${#mismatch[@]} 'BEGIN {
  idle_ratio = idle / full
  quarter_ratio = quarter / full
  printf "%s power_ratio/idle: %.1f%% of full load at SS (at most 15%%), estimate\n", idle_ratio <= 0.15 ? "PASS" : "FAIL", 100 * idle_ratio
  printf "%s power_ratio/quarter: %.1f%% of full load at SS (at most 40%%), estimate\n", quarter_ratio <= 0.40 ? "PASS" : "FAIL", 100 * quarter_ratio
  exit !(idle_ratio <= 0.15 && quarter_ratio <= 0.40 && windows == 0)
}'
