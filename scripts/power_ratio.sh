#!/bin/bash
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: power_ratio.sh NETLIST.v PARASITICS.spef IDLE.vcd QUARTER.vcd WORKLOAD.vcd"
  exit 1
fi
netlist=$(realpath -m "$1")
spef=$(realpath -m "$2")
declare -A vcd=([idle]=$(realpath -ms "$3") [quarter]=$(realpath -ms "$4") [workload]=$(realpath -ms "$5"))
cd "$(dirname "$0")/.."

for tool in sta python3 awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL power_ratio: $tool not found"
    exit 1
  fi
done
for file in "$netlist" "$spef" "${vcd[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL power_ratio: no file $file"
    exit 1
  fi
done

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export NETLIST=$netlist SPEF=$spef SDC=$PWD/flow/sdc/func.sdc
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export TOP MACROS

# one session a run, so that no activity is left over from another
declare -A pids
for run in idle quarter workload; do
  VCD=${vcd[$run]} WORK=${vcd[$run]%.vcd}.power timeout 1800 sta -no_init -exit scripts/power_ratio.tcl > "${vcd[$run]%.vcd}.power.log" 2>&1 &
  pids[$run]=$!
done
declare -A milliwatts
status=0
for run in idle quarter workload; do
  log=${vcd[$run]%.vcd}.power.log
  if ! wait "${pids[$run]}"; then
    echo "FAIL power_ratio: the $run session stopped: $(grep -m 1 '^Error' "$log" || tail -n 1 "$log")"
    status=1
    continue
  fi
  line=$(grep '^standard_cells_mw ' "$log" || true)
  if [ -z "$line" ]; then
    echo "FAIL power_ratio: the $run session printed no power, see $log"
    status=1
    continue
  fi
  milliwatts[$run]=$(echo "$line" | awk '{print $2}')
  echo "$run: $line"
done
if [ $status -ne 0 ]; then
  exit 1
fi

echo "typical corner, parasitics from $spef, srams left out"
awk -v idle="${milliwatts[idle]}" -v quarter="${milliwatts[quarter]}" -v full="${milliwatts[workload]}" 'BEGIN {
  idle_ratio = idle / full
  quarter_ratio = quarter / full
  printf "standard-cell power: idle %.3f mW, quarter load %.3f mW, full load %.3f mW\n", idle, quarter, full
  printf "%s power_ratio/idle: %.1f%% of full load (at most 15%%)\n", idle_ratio <= 0.15 ? "PASS" : "FAIL", 100 * idle_ratio
  printf "%s power_ratio/quarter: %.1f%% of full load (at most 40%%)\n", quarter_ratio <= 0.40 ? "PASS" : "FAIL", 100 * quarter_ratio
  exit !(idle_ratio <= 0.15 && quarter_ratio <= 0.40)
}'
