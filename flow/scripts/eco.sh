#!/bin/bash
# one eco round: repair and legalization in one session, then the detailed route in fresh sessions; a route that stops on a kept pin without an access point (DRT-1231) is started again with that pin's net unrouted, since a second route in the same session left hundreds of markers
set -euo pipefail
from=$1
stage=$2
build=$BUILD_DIR
openroad_command=${OPENROAD:-openroad -exit -no_init}

ECO_FROM=$from ECO_STAGE=$stage $openroad_command -log "$build/$stage.log" "$FLOW_DIR/scripts/eco.tcl"

rm -f "$build/${stage}_access.txt"
for attempt in 1 2 3 4; do
  log=$build/${stage}_route_$attempt.log
  if ECO_STAGE=$stage $openroad_command -log "$log" "$FLOW_DIR/scripts/eco_route.tcl"; then
    cp "$log" "$build/${stage}_route.log"
    exit 0
  fi
  if ! grep -q "DRT-1231" "$log"; then
    echo "eco: detailed route failed without DRT-1231, see $log"
    exit 1
  fi
  grep "DRT-1231" "$log" | sed 's/^.*DRT-1231\]//' >> "$build/${stage}_access.txt"
  echo "eco: attempt $attempt stopped on $(grep -c "DRT-1231" "$log") pins without access, routing again"
done
echo "eco: detailed route still stops on pin access after four attempts"
exit 1
