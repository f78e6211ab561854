#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: damage.sh ACTIVITY_FOLDER DAMAGED_FOLDER"
  exit 1
fi
mkdir -p "$2"
read -r _ _ _ _ from_ns _ _ to_ns < "$1/idle.vcd.window"

# the idle dump with a multiplier input of the prefilter and a squarer input of engine 1 inverted for one clock period halfway through
awk -v middle=$(( (from_ns + to_ns) * 500 )) '
  $1 == "$scope" { scope = $3 }
  $1 == "$var" && $5 == "QN" && prefilter == "" && scope ~ /^u_prefilter\/g_lane\[0\]\.x_i\[/ { prefilter = $4 }
  $1 == "$var" && $5 == "QN" && engine == "" && scope ~ /^g_engine\[1\]\.u_engine\/operand_error\[/ { engine = $4 }
  $1 == "$enddefinitions" && (prefilter == "" || engine == "") {
    print "damage.sh: no operand flops in the idle dump" > "/dev/stderr"
    failed = 1
    exit 1
  }
  /^[01]/ { value[substr($0, 2)] = substr($0, 1, 1) }
  { print }
  /^#[0-9]+$/ && state == 1 {
    print value[prefilter] prefilter
    print value[engine] engine
    state = 2
  }
  /^#[0-9]+$/ && state == 0 && substr($0, 2) + 0 >= middle {
    print (1 - value[prefilter]) prefilter
    print (1 - value[engine]) engine
    state = 1
  }
  END {
    if (!failed && state != 2) {
      print "damage.sh: the idle dump ends before the damage" > "/dev/stderr"
      exit 1
    }
  }' "$1/idle.vcd" > "$2/idle.vcd"
cp "$1/idle.vcd.window" "$2/idle.vcd.window"
