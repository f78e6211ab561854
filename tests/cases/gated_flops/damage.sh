#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: damage.sh ACTIVITY_FOLDER DAMAGED_FOLDER"
  exit 1
fi
mkdir -p "$2"

# the workload dump with each clock gate's output on the signal of its clock input, as if no gate had ever closed; a gate below another gate (every group gate sits below the idle gate) follows the chain up to the free clock
awk '
  FNR == NR {
    if ($1 == "$scope" || $1 == "$upscope") {
      if (clock != "" && gated != "") {
        opened[gated] = clock
      }
      clock = ""
      gated = ""
    }
    if ($1 == "$var" && $5 == "CLK") {
      clock = $4
    }
    if ($1 == "$var" && $5 == "GCLK") {
      gated = $4
    }
    if ($1 == "$enddefinitions") {
      for (gated in opened) {
        clock = opened[gated]
        while (clock in opened) {
          clock = opened[clock]
        }
        opened[gated] = clock
      }
      nextfile
    }
    next
  }
  $1 == "$enddefinitions" { defined = 1 }
  !defined && $1 == "$var" && ($4 in opened) { $4 = opened[$4] }
  { print }' "$1/workload.vcd" "$1/workload.vcd" > "$2/workload.vcd"
