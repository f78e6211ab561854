#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/directed_tests.sh [--root DIR] [--netlist FILE --flop NAME [--skip-capture]] [TEST ...]"
  echo "tests: idle_burst idle_register_access idle_count list_fifo sram_wrapper reset_ports power_up_valid idle_gate_capture (default all eight)"
}

root=.
netlist=${DIRECTED_NETLIST:-}
flop=${DIRECTED_FLOP:-}
capture_plusargs=""
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root=${2:-}; shift 2 || { usage; exit 1; } ;;
    --netlist) netlist=${2:-}; shift 2 || { usage; exit 1; } ;;
    --flop) flop=${2:-}; shift 2 || { usage; exit 1; } ;;
    --skip-capture) capture_plusargs=+skip_capture; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 1 ;;
    *) tests+=("$1"); shift ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(idle_burst idle_register_access idle_count list_fifo sram_wrapper reset_ports power_up_valid idle_gate_capture)
fi
out=${DIRECTED_OUT:-build/directed}
threads=${THREADS:-2}
mkdir -p "$out"

for tool in verilator python3 timeout sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL directed_tests: $tool not found"
    exit 1
  fi
done
models=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f.startswith("tb/models/")))') || exit 1

# the rtl comes from the design list of the root, which is the repository unless a copy is named
rtl_sources() {
  python3 -c 'import json, os, sys; root = sys.argv[1]; print(" ".join(os.path.join(root, f) for f in json.load(open(os.path.join(root, "design.json")))["files"]))' "$root"
}

# last verdict line of a log, with the simulator's own report lines left out
verdict() {
  grep -v '^- ' "$1" | grep -v '^$' | tail -n 1
}

run_rtl_test() {
  local test=$1
  local work=$out/$test
  local sources
  rm -rf "$work"
  mkdir -p "$work"
  if ! sources=$(rtl_sources); then
    echo "FAIL $test: no design list in $root/design.json"
    return 1
  fi
  for file in $sources; do
    if [ ! -f "$file" ]; then
      echo "FAIL $test: $file is missing"
      return 1
    fi
  done

  # flops power up at zero, as in the project's bench runs, because the rtl's assertions are judged before
  # the reset has reached a domain whose synchronizer starts out of reset
  if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         -Itests/directed --top-module "$test" -Mdir "$work/obj" -o bench \
         -j "$threads" "tests/directed/$test.sv" $models $sources > "$work/build.log" 2>&1; then
    echo "FAIL $test: the bench does not build, see $work/build.log"
    grep -m 5 '%Error' "$work/build.log"
    return 1
  fi

  # register accesses run again with the fabric at a quarter of its rate, where the core sees the request
  # fall up to 24 cycles after its acknowledge rose, past the idle count, and the acknowledge must still fall
  local periods=2.5
  if [ "$test" = idle_register_access ]; then
    periods="2.5 10"
  fi
  # the power-up bench runs once for each deposited state, since a state can only be set before the first edge
  local states=-
  if [ "$test" = power_up_valid ]; then
    states="unit_gate idle_gate synchronizer"
  fi
  local failed=0
  for period in $periods; do
    for state in $states; do
      local log=$work/run_fabric_$period.log
      local run="$test, clk_fabric $period ns"
      local plusargs=()
      if [ "$state" != - ]; then
        log=$work/run_${state}_fabric_$period.log
        run="$run, power-up state $state"
        plusargs=(+power_up="$state")
      fi
      timeout 900 "$work/obj/bench" +cases=tests/cases/e2 +fabric_period_ns="$period" "${plusargs[@]}" > "$log" 2>&1
      local result=$?
      if [ $result -eq 0 ] && [ "$(verdict "$log")" = "TEST PASS $test" ] && ! grep -q '^ERROR\|%Error\|TEST FAIL' "$log"; then
        echo "PASS $run"
      else
        echo "FAIL $run (exit status $result, log $log)"
        grep -m 5 '^ERROR\|%Error\|TEST FAIL' "$log"
        failed=1
      fi
    done
  done
  return $failed
}

run_capture_test() {
  local test=idle_gate_capture
  local work=$out/$test
  mkdir -p "$work"
  if [ -z "$netlist" ] || [ -z "$flop" ]; then
    echo "FAIL $test: needs --netlist and --flop (the idle enable register, by its netlist or register name)"
    return 1
  fi
  if [ ! -f "$netlist" ]; then
    echo "FAIL $test: no netlist $netlist"
    return 1
  fi
  for tool in sta yosys; do
    if ! command -v "$tool" > /dev/null; then
      echo "FAIL $test: $tool not found"
      return 1
    fi
  done

  # chain, position and inversions of the flop, from the stitching in the netlist
  export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
  export NETLIST=$(realpath "$netlist") SDC=$PWD/flow/sdc/func.sdc WORK=$(realpath -m "$work/libraries") CAPTURE_FLOP=$flop
  TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
  MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
  export TOP MACROS
  if ! timeout 1800 sta -no_init -exit tests/directed/idle_gate_capture.tcl > "$work/chains.log" 2>&1; then
    echo "FAIL $test: $(grep -m 1 '^Error' "$work/chains.log" || echo "the chains cannot be traced, see $work/chains.log")"
    return 1
  fi
  local place
  place=$(grep -E '^flop .* chain [0-7] position [0-9]+ inversions [0-9]+ output QN?$' "$work/chains.log")
  local chains
  chains=$(grep -E '^chain [0-7] length [0-9]+ inversions [0-9]+$' "$work/chains.log")
  if [ "$(echo "$place" | grep -c .)" != 1 ] || [ "$(echo "$chains" | grep -c .)" != 8 ]; then
    echo "FAIL $test: the trace does not place $flop in exactly one of eight chains, see $work/chains.log"
    return 1
  fi
  local cell chain position inversions output
  read -r cell chain position inversions output <<< "$(echo "$place" | awk '{print $2, $(NF-6), $(NF-4), $(NF-2), $NF}')"
  local length chain_inversions shift_cycles
  length=$(echo "$chains" | awk -v c="$chain" '$2 == c {print $4}')
  chain_inversions=$(echo "$chains" | awk -v c="$chain" '$2 == c {print $6}')
  shift_cycles=$(echo "$chains" | awk '$4 > m {m = $4} END {print m}')
  echo "$test: $cell is flop $position of $length in chain $chain"

  # both clocks at the shift period of the shift mode constraints, which are in ps
  local periods period_ns
  periods=$(sed -n 's/^create_clock -name clk_\(core\|fabric\) -period \([0-9.]*\) .*/\2/p' flow/sdc/shift.sdc | sort -u)
  if [ "$(echo "$periods" | grep -c .)" != 1 ]; then
    echo "FAIL $test: flow/sdc/shift.sdc gives no single shift period for both clocks"
    return 1
  fi
  period_ns=$(awk -v ps="$periods" 'BEGIN { print ps / 1000 }')

  # the probe reaches the flop by its name, as an escaped identifier
  local state="~dut.\\$cell .QN"
  if [ "$output" = Q ]; then
    state="dut.\\$cell .Q"
  fi
  {
    echo "  wire flop_data = dut.\\$cell .D;"
    echo "  wire flop_state = $state;"
  } > "$work/capture_probe.svh.new"

  # the netlist build takes long, so it is kept while its inputs stay the same
  local stamp build
  stamp=$(cat "$netlist" "$work/capture_probe.svh.new" $models tests/directed/idle_gate_capture.sv scripts/cell_models.sh \
            | sha256sum | cut -c1-16)
  build=$work/bench-$stamp
  mkdir -p "$build"
  mv "$work/capture_probe.svh.new" "$build/capture_probe.svh"
  if [ ! -x "$build/obj/bench" ]; then
    if ! scripts/cell_models.sh "$netlist" "$build/cells.v" > "$build/cells.log" 2>&1; then
      echo "FAIL $test: no cell models, see $build/cells.log"
      return 1
    fi
    if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
           -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "$threads" \
           --top-module idle_gate_capture -I"$build" -Mdir "$build/obj" -o bench "$build/cells.v" $models \
           tests/directed/idle_gate_capture.sv "$netlist" > "$build/build.log" 2>&1; then
      echo "FAIL $test: the capture bench does not build, see $build/build.log"
      grep -m 5 '%Error' "$build/build.log"
      return 1
    fi
  fi

  timeout 900 "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+7 +period_ns="$period_ns" +chain="$chain" \
    +position="$position" +length="$length" +inversions="$inversions" +chain_inversions="$chain_inversions" \
    +shift_cycles="$shift_cycles" $capture_plusargs > "$work/run.log" 2>&1
  local result=$?
  grep '^loaded ' "$work/run.log"
  if [ $result -eq 0 ] && [ "$(verdict "$work/run.log")" = "CAPTURE PASS" ]; then
    echo "PASS $test"
    return 0
  fi
  echo "FAIL $test (exit status $result, log $work/run.log)"
  grep -m 5 '^ERROR\|%Error\|CAPTURE FAIL' "$work/run.log"
  return 1
}

status=0
for test in "${tests[@]}"; do
  case "$test" in
    idle_burst|idle_register_access|idle_count|list_fifo|sram_wrapper|reset_ports|power_up_valid) run_rtl_test "$test" || status=1 ;;
    idle_gate_capture) run_capture_test || status=1 ;;
    *) echo "FAIL $test: no such test"; status=1 ;;
  esac
done
exit $status
