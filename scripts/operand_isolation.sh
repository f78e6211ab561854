#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: operand_isolation.sh OUT rtl|DUMP.vcd ..."
  exit 1
fi
out=$(realpath -m "$1")
shift
cd "$(dirname "$0")/.."

for tool in verilator python3 sha256sum timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL operand_isolation: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"
verdicts=()
status=0

# the rtl runs of the power figures, dumped whole from the same wrapper as the netlist's
rtl_dumps() {
  local rtl_files bench_files period stamp work test dump end_ps
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || return 1
  bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || return 1
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || return 1
  stamp=$(cat $rtl_files $bench_files scripts/gate_activity.sv scripts/operand_isolation.sh | sha256sum | cut -c1-16)
  work=$out/rtl-$stamp
  mkdir -p "$work" "$out/rtl"
  if [ ! -x "$work/obj/bench" ]; then
    echo "operand_isolation: building the rtl into $work"
    if ! verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
           --top-module chinquapin_activity -Mdir "$work/obj" -o bench -j "${THREADS:-4}" \
           $rtl_files $bench_files scripts/gate_activity.sv > "$work/build.log" 2>&1; then
      echo "FAIL operand_isolation: the rtl bench does not build, see $work/build.log"
      return 1
    fi
  fi

  for test in workload quarter idle; do
    dump=$out/rtl/$test.vcd
    rm -f "$dump" "$dump.window"
    if ! timeout 1800 "$work/obj/bench" +test="$test" +period_ns="$period" +vcd="$dump.whole" > "$dump.log" 2>&1 \
       || [ "$(grep -v '^- ' "$dump.log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ]; then
      echo "FAIL operand_isolation: the rtl run of $test does not pass the bench, see $dump.log"
      return 1
    fi
    end_ps=$(tail -c 65536 "$dump.whole" | sed -n 's/^#\([0-9]*\)$/\1/p' | tail -n 1)
    if [ -z "$end_ps" ]; then
      echo "FAIL operand_isolation: $dump.whole has no time at its end"
      return 1
    fi
    mv "$dump.whole" "$dump"
    echo "test $test from start 0 to end $((end_ps / 1000))" > "$dump.window"
    dumps+=("$dump")
  done
}

dumps=()
for argument in "$@"; do
  if [ "$argument" = rtl ]; then
    rtl_dumps || exit 1
  else
    dumps+=("$argument")
  fi
done

for dump in "${dumps[@]}"; do
  if [ ! -f "$dump" ]; then
    echo "FAIL operand_isolation: no dump $dump"
    exit 1
  fi
  window=$(realpath "$dump").window
  if [ ! -f "$window" ]; then
    echo "FAIL operand_isolation: $dump has no record of its bench run in $window"
    exit 1
  fi
  read -r _ test _ <<< "$(cat "$window")"
  design=netlist
  if [ "$(dirname "$(realpath -m "$dump")")" = "$out/rtl" ]; then
    design=rtl
  fi
  echo "== $design $(cat "$window")"
  python3 scripts/operand_isolation.py "$design/$test" "$dump" > "$out/$design-$test.txt" 2>&1
  result=$?
  cat "$out/$design-$test.txt"
  verdict=$(grep -E '^(PASS|FAIL) operand_isolation' "$out/$design-$test.txt")
  if [ $result -ne 0 ] || [ -z "$verdict" ]; then
    status=1
  fi
  verdicts+=("${verdict:-FAIL operand_isolation/$design/$test: the check stopped, see $out/$design-$test.txt}")
  echo
done

printf '%s\n' "${verdicts[@]}"
exit $status
