#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: damage.sh VIEWS_FOLDER DAMAGED_FOLDER"
  exit 1
fi
mkdir -p "$2"

# the functional clk_core period typed as 1250 ps
sed 's/^create_clock -name clk_core -period 1176 /create_clock -name clk_core -period 1250 /' "$1/chinquapin_func.sdc" > "$2/chinquapin_func.sdc"
if ! grep -q '^create_clock -name clk_core -period 1250 ' "$2/chinquapin_func.sdc"; then
  echo "damage.sh: no functional clk_core period to change in $1/chinquapin_func.sdc"
  exit 1
fi

# the shift-mode output delays of the clk_fabric side left out
sed '/^set_output_delay -clock clk_fabric /d' "$1/chinquapin_shift.sdc" > "$2/chinquapin_shift.sdc"
if cmp -s "$1/chinquapin_shift.sdc" "$2/chinquapin_shift.sdc"; then
  echo "damage.sh: no clk_fabric output delay to drop in $1/chinquapin_shift.sdc"
  exit 1
fi
