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

# operating point of the libraries that read_netlist.tcl reads, the srams' typical-only views among them
libraries=$(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2> /dev/null || true)
for macro in $MACROS; do
  libraries="$libraries $PLATFORM_DIR/lib/NLDM/$macro.lib"
done
corner=$(for library in $libraries; do
  { zcat -f "$library" || true; } | awk -F '[:;]' '
    /^ *nom_voltage/ { voltage = $2 + 0 }
    /^ *nom_temperature/ { temperature = $2 + 0 }
    voltage != "" && temperature != "" { printf "%g V, %g C\n", voltage, temperature; exit }'
done | sort | uniq -c)
if [ "$(echo "$corner" | grep -c .)" != 1 ] || [ "$(echo "$corner" | awk '{print $1}')" != "$(echo $libraries | wc -w)" ]; then
  echo "FAIL power_ratio: the typical libraries do not share one operating point: $(echo $corner)"
  exit 1
fi
corner=$(echo "$corner" | sed 's/^ *[0-9]* //')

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

echo "corner TT ($corner), the corner of the power budget, parasitics from $spef"
for run in workload quarter idle; do
  echo "$run (${load[$run]}): ${window[$run]}"
done
echo "standard cells only, without the srams, and an estimate because the srams' typical-only views load and drive these cells"
for line in "${mismatch[@]}"; do
  echo "$line"
done
awk -v idle="${milliwatts[idle]}" -v quarter="${milliwatts[quarter]}" -v full="${milliwatts[workload]}" -v windows=${#mismatch[@]} 'BEGIN {
  idle_ratio = idle / full
  quarter_ratio = quarter / full
  printf "standard-cell power: idle %.3f mW, quarter load %.3f mW, full load %.3f mW (estimate)\n", idle, quarter, full
  printf "%s power_ratio/idle: %.1f%% of full load (at most 15%%), estimate\n", idle_ratio <= 0.15 ? "PASS" : "FAIL", 100 * idle_ratio
  printf "%s power_ratio/quarter: %.1f%% of full load (at most 40%%), estimate\n", quarter_ratio <= 0.40 ? "PASS" : "FAIL", 100 * quarter_ratio
  exit !(idle_ratio <= 0.15 && quarter_ratio <= 0.40 && windows == 0)
}'
