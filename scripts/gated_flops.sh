#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: gated_flops.sh NETLIST.v WORKLOAD.vcd"
  exit 1
fi
netlist=$(realpath -m "$1")
vcd=$(realpath -ms "$2")
cd "$(dirname "$0")/.."

for tool in sta python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL gated_flops: $tool not found"
    exit 1
  fi
done
for file in "$netlist" "$vcd"; do
  if [ ! -f "$file" ]; then
    echo "FAIL gated_flops: no file $file"
    exit 1
  fi
done

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export NETLIST=$netlist VCD=$vcd SDC=$PWD/flow/sdc/func.sdc WORK=${vcd%.vcd}.gated
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export TOP MACROS

# the bench run of the dump, as gate_activity.sh records it beside the dump
record=$(realpath "$vcd").window
if [ ! -f "$record" ]; then
  echo "FAIL gated_flops/window: $vcd has no record of its bench run in $record"
  exit 1
fi
read -r _ test _ from from_ns _ to to_ns < "$record"
if [ "$from" = start ]; then
  echo "activity of bench test $test, whole run with its start-up and drain, 0 to $to_ns ns"
else
  echo "activity of bench test $test, FIGURE $from to FIGURE $to, $from_ns to $to_ns ns"
fi
echo "corner: none, the share is a count of flops from the dump (the typical libraries only identify flops and clock gates)"
window_status=0
if [ "$test" != workload ]; then
  echo "FAIL gated_flops/window: the share comes from a dump of bench test $test, not of the workload"
  window_status=1
fi

log=${vcd%.vcd}.gated.log
status=0
timeout 1800 sta -no_init -exit scripts/gated_flops.tcl > "$log" 2>&1 || status=$?
if ! grep -q '^\(PASS\|FAIL\) gated_flops: ' "$log"; then
  echo "FAIL gated_flops: the session stopped: $(grep -m 1 '^Error' "$log" || tail -n 1 "$log")"
  exit 1
fi
sed -n '/^domain \|^[0-9]* flops: \|^spare flops: \|^\(PASS\|FAIL\) gated_flops: /p' "$log"
if [ $window_status -ne 0 ]; then
  exit 1
fi
exit $status
