#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scan_shift.sh NETLIST.v WORK_FOLDER"
  exit 1
fi
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
cd "$(dirname "$0")/.."

for tool in sta verilator yosys python3 timeout sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL scan_shift: $tool not found"
    exit 1
  fi
done
if [ ! -f "$netlist" ]; then
  echo "FAIL scan_shift: no netlist $netlist"
  exit 1
fi
mkdir -p "$work"

# chains traced in the netlist
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export NETLIST=$netlist SDC=$PWD/flow/sdc/func.sdc WORK=$work/libraries
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export TOP MACROS
if ! timeout 1800 sta -no_init -exit scripts/scan_shift.tcl > "$work/chains.log" 2>&1; then
  echo "FAIL scan_shift: the chains cannot be traced: $(grep -m 1 '^Error' "$work/chains.log" || tail -n 1 "$work/chains.log")"
  exit 1
fi
chains=$(grep '^chain [0-7] length [0-9]* inversions [0-9]*$' "$work/chains.log" || true)
if [ "$(echo "$chains" | grep -c .)" != 8 ]; then
  echo "FAIL scan_shift: the trace gives no eight chains, see $work/chains.log"
  exit 1
fi
balance=$(grep '^\(PASS\|FAIL\) scan_shift/balance: ' "$work/chains.log" || true)
if [ -z "$balance" ]; then
  echo "FAIL scan_shift: the trace gives no balance, see $work/chains.log"
  exit 1
fi
plusargs=$(echo "$chains" | awk '{printf "+length%s=%s +inversions%s=%s ", $2, $4, $2, $6}')

# both clocks at the shift period of the shift mode constraints, which are in ps
periods=$(sed -n 's/^create_clock -name clk_\(core\|fabric\) -period \([0-9.]*\) .*/\2/p' flow/sdc/shift.sdc | sort -u)
if [ "$(echo "$periods" | grep -c .)" != 1 ]; then
  echo "FAIL scan_shift: flow/sdc/shift.sdc gives no single shift period for both clocks"
  exit 1
fi
period_ns=$(awk -v ps="$periods" 'BEGIN { print ps / 1000 }')

# netlist with cell models from Liberty and the bench's models of the clock gate and the srams
models=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f.startswith("tb/models/")))')
stamp=$(cat "$netlist" $models scripts/scan_shift.sv scripts/cell_models.sh | sha256sum | cut -c1-16)
build=$work/bench-$stamp
if [ ! -x "$build/obj/bench" ]; then
  scripts/cell_models.sh "$netlist" "$build/cells.v"
  echo "scan_shift: building $netlist into $build"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
         -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 --top-module scan_shift_bench \
         -Mdir "$build/obj" -o bench "$build/cells.v" $(realpath "$netlist" $models scripts/scan_shift.sv) \
         > "$build/build.log" 2>&1; then
    echo "FAIL scan_shift: the shift bench does not build, see $build/build.log"
    exit 1
  fi
fi

# flops start from random values, which the first cycles of each chain shift out unchecked
log=$work/shift.log
if ! timeout 1800 "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+7 +period_ns="$period_ns" $plusargs \
       > "$log" 2>&1; then
  echo "FAIL scan_shift: the shift simulation stopped or timed out, see $log"
  exit 1
fi
grep '^chain [0-7]: ' "$log" || true
echo "$balance"
status=0
if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "SHIFT PASS" ]; then
  echo "PASS scan_shift/chains: every chain gave the pattern back after its length, with its inversion"
else
  echo "FAIL scan_shift/chains: $(grep -m 1 'SHIFT FAIL' "$log" || echo "no verdict, see $log")"
  status=1
fi
if [ "${balance%% *}" != PASS ]; then
  status=1
fi
exit $status
