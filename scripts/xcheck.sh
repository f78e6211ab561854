#!/bin/bash
set -u
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: scripts/xcheck.sh rtl|NETLIST.v ..."
  exit 1
fi
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL xcheck: $tool not found"
    exit 1
  fi
done
models=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f.startswith("tb/models/")))') || exit 1
status=0

for design in "$@"; do
  if [ "$design" = rtl ]; then
    name=rtl
    out=${XCHECK_OUT:-build/xcheck}/$name
    mkdir -p "$out"
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
  else
    if [ ! -f "$design" ]; then
      echo "FAIL xcheck: no netlist $design"
      status=1
      continue
    fi
    name=$(basename "$design" .v)
    out=${XCHECK_OUT:-build/xcheck}/$name
    mkdir -p "$out"

    # cell models from the kit's liberty, with the clock gate from tb/models
    if ! scripts/cell_models.sh "$design" "$out/cells.v"; then
      echo "FAIL xcheck $name: no cell models"
      status=1
      continue
    fi
    sources="$out/cells.v $design"
  fi

  # the rtl's concurrent assertions belong to the bench, and icarus does not support them
  if ! iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s xcheck scripts/xcheck.sv $models $sources > "$out/build.log" 2>&1; then
    echo "FAIL xcheck $name: icarus cannot build it"
    grep -E 'error|sorry|Unknown module' "$out/build.log" | sort -u | head -20
    status=1
    continue
  fi

  timeout 1200 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
  result=$?
  cat "$out/run.log"
  if [ $result -ne 0 ] || [ "$(tail -n 1 "$out/run.log")" != "XCHECK PASS" ]; then
    echo "FAIL xcheck $name (exit status $result, log $out/run.log)"
    status=1
  else
    echo "PASS xcheck $name"
  fi
done

exit $status
