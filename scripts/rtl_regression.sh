#!/bin/bash
# Runs every bench run of design.json on the RTL at other engine counts (default 1 and 3).
# Usage: scripts/rtl_regression.sh [ENGINES ...]
set -u
cd "$(dirname "$0")/.."

for tool in verilator python3 make sed grep timeout date; do
  if ! command -v "$tool" > /dev/null; then
    echo "rtl_regression: $tool not found"
    exit 1
  fi
done

engine_counts="${*:-1 3}"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
tests=$(python3 -c 'import json; print(" ".join(p.split()[0].split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1
status=0

for engines in $engine_counts; do
  case "$engines" in
    1) limit=5200 ;;
    2) limit=2700 ;;
    3) limit=2000 ;;
    *) echo "rtl_regression: ENGINES must be 1, 2 or 3, not $engines"; exit 1 ;;
  esac
  out=build/bench/e$engines
  rm -rf "$out"
  mkdir -p "$out"

  # the bench may not override the design's parameters, so the top is built from a
  # scratch copy whose default is the engine count under test
  sed "s/^\( *parameter int ENGINES = \)2$/\1$engines/" rtl/chinquapin.sv > "$out/chinquapin.sv"
  if [ "$(grep -c "^ *parameter int ENGINES = $engines$" "$out/chinquapin.sv")" != 1 ]; then
    echo "rtl_regression: cannot set ENGINES = $engines in a copy of rtl/chinquapin.sv"
    exit 1
  fi
  sources=""
  for file in $rtl_files; do
    if [ "$file" = rtl/chinquapin.sv ]; then
      sources="$sources $out/chinquapin.sv"
    else
      sources="$sources $file"
    fi
  done

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         -GENGINES="$engines" --top-module chinquapin_tb -Mdir "$out/obj" -o bench -j 3 \
         $sources $bench_files > "$out/build.log" 2>&1; then
    echo "FAIL ENGINES=$engines: build failed, see $out/build.log"
    status=1
    continue
  fi

  for test in $tests; do
    log="$out/$test.log"
    start=$(date +%s%N)
    timeout 300 "$out/obj/bench" +test="$test" +cases="tests/cases/e$engines" +period_ns=1.176 > "$log" 2>&1
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      printf "pass  ENGINES=%s %-13s %6d ms\n" "$engines" "$test" "$milliseconds"
    else
      printf "FAIL  ENGINES=%s %-13s %6d ms  %s\n" "$engines" "$test" "$milliseconds" \
        "$(grep -m 1 -E '^(ERROR|BENCH FAIL)' "$log")"
      status=1
    fi
  done

  cycles=$(sed -n 's/^FIGURE burst_cycles \([0-9]*\)$/\1/p' "$out/workload.log")
  if [ -z "$cycles" ]; then
    echo "FAIL  ENGINES=$engines burst_cycles not printed"
    status=1
  elif [ "$cycles" -gt "$limit" ]; then
    echo "FAIL  ENGINES=$engines burst_cycles $cycles, more than $limit"
    status=1
  else
    echo "pass  ENGINES=$engines burst_cycles $cycles, at most $limit"
  fi
done

exit $status
