#!/bin/bash
# usage: scripts/own_checks.sh BUILD SIGNOFF_OUT
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/own_checks.sh BUILD SIGNOFF_OUT"
  exit 1
fi
build=$1
signoff_out=$2
own=$build/own
mkdir -p "$own"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export FLOW_DIR=${FLOW_DIR:-$PWD/flow}
export BUILD_DIR=${BUILD_DIR:-$(realpath "$build")}
openroad_run="openroad -exit -no_init -threads ${THREADS:-8}"
summary=()
status=0

# a failing check must stand in signoff/pending under its own key, and a listed check must still fail
check() {
  local key=$1
  shift
  echo "== $key: $*"
  "$@" > "$own/$key.txt" 2>&1
  local result=$?
  tail -n 12 "$own/$key.txt"
  local listed=0
  if grep -qE "^$key[[:space:]]" signoff/pending 2> /dev/null; then
    listed=1
  fi
  if [ $result -eq 0 ] && [ $listed -eq 0 ]; then
    summary+=("PASS  $key")
  elif [ $result -eq 0 ]; then
    summary+=("FAIL  $key passes but is still listed in signoff/pending")
    status=1
  elif [ $listed -eq 1 ]; then
    summary+=("OPEN  $key (listed in signoff/pending), see $own/$key.txt")
  else
    summary+=("FAIL  $key, see $own/$key.txt")
    status=1
  fi
}

# floorplan, cells and spares
check start_utilization python3 scripts/start_utilization.py "$build/floorplan.odb" "$build/synth.v" "$build/global.odb"
# an eco's database may connect spares, but keeps them where the release placed them
if [ -n "${ECO_START:-}" ]; then
  check spare_cells python3 scripts/spare_cells.py "$build/final.odb" "$build/global.odb" --eco --placed "$ECO_START"
else
  check spare_cells python3 scripts/spare_cells.py "$build/final.odb" "$build/global.odb"
fi
check slvt_share python3 scripts/vt_share.py "$build/final.odb"

# four-state reset on the rtl and both netlists
check xcheck_rtl env XCHECK_OUT="$own/xcheck" scripts/xcheck.sh rtl
check xcheck env XCHECK_OUT="$own/xcheck" scripts/xcheck.sh "$build/synth.v" "$build/final.v"

# scan chains in shift mode, and a capture that loads the idle gate's enable
check scan_shift scripts/scan_shift.sh "$build/final.v" "$own/scan"
check idle_gate_capture env DIRECTED_OUT="$own/directed" scripts/directed_tests.sh --netlist "$build/final.v" --flop u_idle.gate_enable idle_gate_capture

# the testbench's activity on the final netlist
activity=$own/activity
check activity_idle scripts/gate_activity.sh "$build/final.v" idle "$activity/idle.vcd" idle_start_ns idle_end_ns
check activity_quarter scripts/gate_activity.sh "$build/final.v" quarter "$activity/quarter.vcd" quarter_start_ns quarter_end_ns
check activity_workload scripts/gate_activity.sh "$build/final.v" workload "$activity/workload.vcd"

# clock tree at the slow corner on signoff's parasitics
check clock_insertion env CLOCK_DB="$build/final.odb" CLOCK_SPEF="$signoff_out/parasitics/SS.spef" \
  $openroad_run -log "$own/clock_insertion.log" scripts/clock_insertion.tcl

# power at SS, with TT beside it, each on signoff's parasitics of its corner; gating on the typical parasitics
check power_ratio scripts/power_ratio.sh "$build/final.v" "$signoff_out/parasitics/SS.spef" "$signoff_out/parasitics/TT.spef" \
  "$activity/idle.vcd" "$activity/quarter.vcd" "$activity/workload.vcd"
check gated_flops scripts/gated_flops.sh "$build/final.v" "$activity/workload.vcd"

# hand-off constraints against signoff's timing of each mode
check view_sdc scripts/view_sdc.sh "$build" "$build/views" "$signoff_out" "$own/view_sdc"

# operand isolation on the rtl's runs and on the netlist's activity
check operand_isolation scripts/operand_isolation.sh "$own/operands" rtl \
  "$activity/idle.vcd" "$activity/quarter.vcd" "$activity/workload.vcd"

echo
printf '%s\n' "${summary[@]}"
exit $status
