#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "usage: gate_activity.sh NETLIST.v TEST OUT.vcd [FROM_FIGURE TO_FIGURE]"
  exit 1
fi
netlist=$(realpath -m "$1")
test=$2
vcd=$(realpath -m "$3")
from_figure=${4:-}
to_figure=${5:-}
cd "$(dirname "$0")/.."

for tool in verilator yosys python3 flock timeout sha256sum awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "gate_activity: $tool not found"
    exit 1
  fi
done
if [ ! -f "$netlist" ]; then
  echo "gate_activity: no netlist $netlist"
  exit 1
fi

bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# one build for each netlist, shared by the runs
mkdir -p "$(dirname "$vcd")"
stamp=$(cat "$netlist" $bench_files scripts/gate_activity.sh scripts/gate_activity.sv scripts/cell_models.sh | sha256sum | cut -c1-16)
work=$(dirname "$vcd")/bench-$stamp
mkdir -p "$work"
exec 9> "$work.lock"
flock 9
if [ ! -x "$work/obj/bench" ]; then
  scripts/cell_models.sh "$netlist" "$work/cells.v"

  # the clock tree sizes its gates up, and every size latches and gates as the modelled one does
  gate_models=""
  for cell in $({ grep -oE '^ *ICGx[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true; } | sort -u); do
    if [ ! -f "tb/models/$cell.sv" ]; then
      sed "s/\bICGx2_ASAP7_75t_L\b/$cell/" tb/models/ICGx2_ASAP7_75t_L.sv > "$work/$cell.sv"
      gate_models="$gate_models $work/$cell.sv"
    fi
  done

  # the cell pins are dumped and the bench is not, since OpenSTA takes the activity of pins
  cat > "$work/trace.vlt" << EOF
\`verilator_config
tracing_off -scope "chinquapin_activity" -levels 2
EOF
  echo "gate_activity: building $netlist into $work"
  if ! verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "${THREADS:-4}" \
         --top-module chinquapin_activity -Mdir "$work/obj" -o bench \
         "$work/trace.vlt" "$work/cells.v" $gate_models $(realpath "$netlist" $bench_files scripts/gate_activity.sv) > "$work/build.log" 2>&1; then
    echo "gate_activity: FAIL, the netlist bench does not build, see $work/build.log"
    exit 1
  fi
fi
flock -u 9

# flops and memories start from random values, and the fixed seed makes the two runs of a window alike
run() {
  local log=$1
  shift
  if ! timeout 1800 "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+1 +test="$test" +period_ns="$period" "$@" > "$log" 2>&1; then
    echo "gate_activity: FAIL, the $test run on $netlist stopped or timed out, see $log"
    rm -f "$vcd.whole"
    exit 1
  fi
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "gate_activity: FAIL, the $test run on $netlist does not pass the bench, see $log"
    rm -f "$vcd.whole"
    exit 1
  fi
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" "$1")
  if [ -z "$value" ]; then
    echo "gate_activity: FAIL, the $test run prints no FIGURE $2, see $1" >&2
    exit 1
  fi
  echo "$value"
}

# the dump takes its final name only once the bench has passed, and the window beside it names the run
rm -f "$vcd" "$vcd.whole" "$vcd.window"
if [ -z "$from_figure" ]; then
  run "$vcd.log" +vcd="$vcd.whole"
  if ! grep -q '^ *\$timescale 1ps \$end' "$vcd.whole"; then
    echo "gate_activity: FAIL, $vcd.whole is not in picoseconds"
    exit 1
  fi
  end_ps=$(tail -c 65536 "$vcd.whole" | sed -n 's/^#\([0-9]*\)$/\1/p' | tail -n 1)
  if [ -z "$end_ps" ]; then
    echo "gate_activity: FAIL, $vcd.whole has no time at its end"
    exit 1
  fi
  mv "$vcd.whole" "$vcd"
  echo "test $test from start 0 to end $((end_ps / 1000))" > "$vcd.window"
  echo "gate_activity: $test on $netlist passes the bench, whole run of $((end_ps / 1000)) ns in $vcd"
  exit 0
fi

# the window is known only at its end, so a first run finds it and a second run dumps it
run "$vcd.window.log"
from_ns=$(figure "$vcd.window.log" "$from_figure")
to_ns=$(figure "$vcd.window.log" "$to_figure")
run "$vcd.log" +vcd="$vcd.whole" +vcd_from_ns="$from_ns"
if [ "$(figure "$vcd.log" "$from_figure") $(figure "$vcd.log" "$to_figure")" != "$from_ns $to_ns" ]; then
  echo "gate_activity: FAIL, the two $test runs give different windows, see $vcd.window.log and $vcd.log"
  exit 1
fi
if ! grep -q '^ *\$timescale 1ps \$end' "$vcd.whole"; then
  echo "gate_activity: FAIL, $vcd.whole is not in picoseconds"
  exit 1
fi

# dump cut at the end of the window
awk -v end=$((to_ns * 1000)) '
  /^#[0-9]+$/ { time = substr($0, 2) + 0; if (time > end) exit; last = time }
  { print }
  END { if (last != end) print "#" end }' "$vcd.whole" > "$vcd.cut"
rm "$vcd.whole"
mv "$vcd.cut" "$vcd"
echo "test $test from $from_figure $from_ns to $to_figure $to_ns" > "$vcd.window"
echo "gate_activity: $test on $netlist passes the bench, $from_ns to $to_ns ns in $vcd"
