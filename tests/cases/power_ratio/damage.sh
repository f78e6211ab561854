#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: damage.sh ACTIVITY_FOLDER DAMAGED_FOLDER"
  exit 1
fi
mkdir -p "$2"

# the quarter-load dump stands in for idle, and the workload dump for quarter load
ln -sf "$(realpath "$1/quarter.vcd")" "$2/idle.vcd"
ln -sf "$(realpath "$1/workload.vcd")" "$2/quarter.vcd"
ln -sf "$(realpath "$1/workload.vcd")" "$2/workload.vcd"
