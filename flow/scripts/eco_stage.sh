#!/bin/bash
# usage: flow/scripts/eco_stage.sh START.odb EDITS.tcl, with BUILD_DIR the eco's own build folder
# a metal-only change on a routed database: the edits and the incremental global route in one session, the detailed route with the clock nets held in fresh sessions, then the written results
set -euo pipefail
export ECO_START=$(realpath "$1")
export ECO_EDITS=$(realpath "$2")
build=$BUILD_DIR
threads=${LAYOUT_THREADS:-12}
openroad_command="openroad -exit -no_init -threads $threads"

$openroad_command -log "$build/eco_edit.log" "$FLOW_DIR/scripts/eco_edit.tcl"

# a route that stops on a kept pin without an access point (DRT-1231) is started again with that pin's net unrouted
rm -f "$build/eco_access.txt"
routed=0
for attempt in 1 2 3 4; do
  log=$build/eco_route_$attempt.log
  if openroad -python -exit -no_splash -threads "$threads" "$FLOW_DIR/scripts/eco_route.py" > "$log" 2>&1; then
    cp "$log" "$build/eco_route.log"
    routed=1
    break
  fi
  if ! grep -q "DRT-1231" "$log"; then
    tail -n 5 "$log"
    echo "eco: detailed route failed without DRT-1231, see $log"
    exit 1
  fi
  grep "DRT-1231" "$log" | sed 's/^.*DRT-1231\]//' >> "$build/eco_access.txt"
  echo "eco: attempt $attempt stopped on $(grep -c "DRT-1231" "$log") pins without access, routing again"
done
if [ $routed -eq 0 ]; then
  echo "eco: detailed route still stops on pin access after four attempts"
  exit 1
fi
grep "^eco route:" "$build/eco_route.log"

$openroad_command -log "$build/eco_finish.log" "$FLOW_DIR/scripts/eco_finish.tcl"
