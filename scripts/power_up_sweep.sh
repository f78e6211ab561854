#!/bin/bash
# usage: scripts/power_up_sweep.sh TEST FIRST_SEED LAST_SEED OUT
# the locked testbench on the rtl from random power-up states, with a monitor that prints the fabric's ahb state at the first five clk_fabric edges
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: scripts/power_up_sweep.sh TEST FIRST_SEED LAST_SEED OUT"
  exit 1
fi
test=$1
first=$2
last=$3
out=$(realpath -m "$4")
mkdir -p "$out/fail"
rm -f "$out/verdicts.txt"

# the rtl assertions fire on the power-up state before the reset acts, and the netlists carry none, so they are left out
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --no-assert --x-initial unique --x-assign unique --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module chinquapin_tb -o bench -Itb/models -Itb -Irtl -I. \
    $files $bench_files tests/cases/power_up/monitor.sv > "$out/build.log" 2>&1 \
  || ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1; then
  echo "FAIL power_up: the bench did not build, see $out/build.log"
  exit 1
fi

# a run passes with exit status 0, a BENCH PASS line and no error line
seq "$first" "$last" | xargs -P 4 -I{} bash -c '
  log="$0/run.$1.log"
  timeout 300 "$0/obj/bench" +test=$2 +period_ns=1.176 +verilator+rand+reset+2 +verilator+seed+$1 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
    echo "$1 pass" >> "$0/verdicts.txt"
    rm "$log"
  else
    echo "$1 fail" >> "$0/verdicts.txt"
    mv "$log" "$0/fail/"
  fi
' "$out" {} "$test"

runs=$(wc -l < "$out/verdicts.txt")
failed=$(grep -c " fail$" "$out/verdicts.txt")
if [ "$runs" -ne $((last - first + 1)) ]; then
  echo "FAIL power_up: $runs verdicts for $((last - first + 1)) seeds"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL power_up: $failed of $runs power-up seeds of test $test fail, logs in $out/fail"
  exit 1
fi
echo "PASS power_up: $runs power-up seeds of test $test"
