#!/bin/bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: clock_timing.sh BUILD VIEWS SIGNOFF_OUT WORK"
  exit 1
fi
build=$(realpath -m "$1")
views=$(realpath -m "$2")
signoff_out=$(realpath -m "$3")
work=$(realpath -m "$4")
cd "$(dirname "$0")/.."

if ! command -v sta > /dev/null; then
  echo "FAIL clock_timing: sta not found"
  exit 1
fi
for file in "$build/final.v" "$views/chinquapin_func.sdc" "$views/chinquapin_shift.sdc" \
    "$signoff_out/parasitics/SS.spef" "$signoff_out/parasitics/FF.spef" "$signoff_out/parasitics/TT.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL clock_timing: no file $file"
    exit 1
  fi
done

# the sessions of view_sdc.sh, one a mode and corner
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"
sessions=()
for mode in func shift; do
  for corner in SS FF TT; do
    sessions+=("$mode $corner")
  done
done
run() {
  local mode=$1 corner=$2 status=0
  NETLIST=$build/final.v SDC=$views/chinquapin_$mode.sdc SPEF=$signoff_out/parasitics/$corner.spef CORNER=$corner \
    WORK=$work/liberty_${mode}_$corner timeout 1800 sta -no_init -exit scripts/view_sdc.tcl > "$work/${mode}_$corner.log" 2>&1 || status=$?
  echo $status > "$work/${mode}_$corner.status"
}
rm -f "$work"/*.status
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "${THREADS:-2}" ]; do
    wait -n || true
  done
  run $session &
done
wait

# worst slack by capturing clock, in ps
echo "worst slack by capturing clock (ps), final netlist, signoff's parasitics, view constraints"
printf '%-6s %-6s %14s %14s %16s %16s\n' mode corner "clk_core setup" "clk_core hold" "clk_fabric setup" "clk_fabric hold"
status=0
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$work/${mode}_$corner.log
  if [ "$(cat "$work/${mode}_$corner.status" 2> /dev/null)" != 0 ]; then
    echo "FAIL clock_timing/$mode/$corner: the session stopped: $(grep -m 1 '^Error' "$log" || tail -n 1 "$log")"
    status=1
    continue
  fi
  row=()
  for key in "setup clk_core" "hold clk_core" "setup clk_fabric" "hold clk_fabric"; do
    read -r check clock <<< "$key"
    value=$(awk -v check=$check -v clock=$clock '$1 == "slack" && $2 == check && $3 == clock { print $4 }' "$log")
    if [ -z "$value" ]; then
      echo "FAIL clock_timing/$mode/$corner: no $check slack for $clock in $log"
      status=1
      value=-
    fi
    row+=("$value")
  done
  printf '%-6s %-6s %14s %14s %16s %16s\n' "$mode" "$corner" "${row[@]}"
  awk '$1 == "slack" && $3 == "unclocked" { printf "       paths with no capturing clock: worst %s %s ps\n", $2, $4 }' "$log"
done
exit $status
