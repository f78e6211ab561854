#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: cell_models.sh NETLIST.v MODELS.v"
  exit 1
fi
netlist=$1
models=$2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

for tool in yosys grep awk ls; do
  if ! command -v "$tool" > /dev/null; then
    echo "cell_models: $tool not found"
    exit 1
  fi
done
if [ ! -f "$netlist" ]; then
  echo "cell_models: no netlist $netlist"
  exit 1
fi

# typical libraries of every flavour
libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2> /dev/null || true)
if [ "$(echo "$libraries" | grep -c .)" != 15 ]; then
  echo "cell_models: expected 15 typical libraries in $platform/lib/NLDM"
  exit 1
fi
reads=$(for library in $libraries; do echo -n "read_liberty -ignore_miss_func $library; "; done)

# the clock gates have no function in Liberty and are skipped here, so their model comes from tb/models
mkdir -p "$(dirname "$models")"
yosys -q -p "$reads write_verilog -noattr $models.new" > "$models.log" 2>&1 || {
  echo "cell_models: yosys failed, see $models.log"
  exit 1
}

# tracing stops below the pins of each cell, so that a dump holds only what OpenSTA can annotate
awk '
  /^module / { delete ports; off = 0 }
  /^  (input|output) / { name = $2; sub(/;$/, "", name); ports[name] = 1 }
  /^  (reg|wire) / && !off { name = $2; sub(/;$/, "", name); if (!(name in ports)) { print "/*verilator tracing_off*/"; off = 1 } }
  { print }
  /^endmodule/ && off { print "/*verilator tracing_on*/" }' "$models.new" > "$models.traced"
mv "$models.traced" "$models.new"

# tap, fill and decap cells have no signal pins and no Liberty function
{ grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);' "$netlist" || true; } | awk '{print $1}' | sort -u | while read -r cell; do
  if ! grep -q "^module $cell(" "$models.new"; then
    echo "module $cell(); endmodule"
  fi
done >> "$models.new"
mv "$models.new" "$models"
