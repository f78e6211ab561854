#!/bin/bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: view_sdc.sh BUILD VIEWS SIGNOFF_OUT WORK"
  exit 1
fi
build=$(realpath -m "$1")
views=$(realpath -m "$2")
signoff_out=$(realpath -m "$3")
work=$(realpath -m "$4")
cd "$(dirname "$0")/.."

for tool in sta python3 awk sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL view_sdc: $tool not found"
    exit 1
  fi
done
report=$signoff_out/report.json
for file in "$build/final.v" "$build/final.odb" "$report" "$views/chinquapin_func.sdc" "$views/chinquapin_shift.sdc" \
    "$signoff_out/parasitics/SS.spef" "$signoff_out/parasitics/FF.spef" "$signoff_out/parasitics/TT.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL view_sdc: no file $file"
    exit 1
  fi
done

# signoff's figures must belong to this database, which signoff names by its path from the project's root (an eco's copy has its own)
timed=$(python3 -c '
import json, os, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(" ".join(inputs[key] for key in inputs if os.path.realpath(key) == os.path.realpath(sys.argv[2])))
' "$report" "$build/final.odb" 2> /dev/null || true)
if [ -z "$timed" ]; then
  echo "FAIL view_sdc: $report names no hash of $build/final.odb"
  exit 1
fi
if [ "$timed" != "$(sha256sum < "$build/final.odb" | cut -d ' ' -f 1)" ]; then
  echo "FAIL view_sdc: $report times another database than $build/final.odb"
  exit 1
fi

# one fresh session a mode and corner
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"
sessions=()
for mode in func shift; do
  for corner in SS FF TT; do
    sessions+=("$mode $corner")
  done
done
run() {
  local mode=$1 corner=$2 status=0
  NETLIST=$build/final.v SDC=$views/chinquapin_$mode.sdc SPEF=$signoff_out/parasitics/$corner.spef CORNER=$corner \
    WORK=$work/liberty_${mode}_$corner timeout 1800 sta -no_init -exit scripts/view_sdc.tcl > "$work/${mode}_$corner.log" 2>&1 || status=$?
  echo $status > "$work/${mode}_$corner.status"
}
rm -f "$work"/*.status
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "${THREADS:-2}" ]; do
    wait -n || true
  done
  run $session &
done
wait

# each mode's worst setup and hold over the corners against signoff's; the corners are printed beside it, and at TT a port path can sit about 1.5 ps from signoff's figure, because one view names one reference register for the mean arrival where signoff picks one at each corner
status=0
for mode in func shift; do
  for check in setup hold; do
    view_worst=""
    signoff_worst=""
    for corner in SS FF TT; do
      log=$work/${mode}_$corner.log
      if [ "$(cat "$work/${mode}_$corner.status" 2> /dev/null)" != 0 ]; then
        echo "FAIL view_sdc/$mode/$corner: the session stopped: $(grep -m 1 '^Error' "$log" || tail -n 1 "$log")"
        status=1
        continue 2
      fi
      figure=${check}_slack_${mode}_${corner}_ns
      signoff=$(python3 -c 'import json, sys; print(1000 * float(json.load(open(sys.argv[1]))["figures"][sys.argv[2]]))' "$report" "$figure" 2> /dev/null || true)
      view=$(awk -v check=$check '$1 == "slack" && $2 == check && $3 == "all" { print $4 }' "$log")
      if [ -z "$signoff" ] || [ -z "$view" ]; then
        echo "FAIL view_sdc/$mode/$corner/$check: no figure (view '${view}', signoff $figure '${signoff}'), see $log"
        status=1
        continue 2
      fi
      awk -v name="$mode/$corner/$check" -v view="$view" -v signoff="$signoff" -v figure="$figure" 'BEGIN {
        printf "corner %s: view %.3f ps, signoff %.3f ps (%s), %.3f ps apart\n", name, view, signoff, figure, view - signoff
      }'
      view_worst=$(awk -v a="$view" -v b="$view_worst" 'BEGIN { print (b == "" || a + 0 < b + 0) ? a : b }')
      signoff_worst=$(awk -v a="$signoff" -v b="$signoff_worst" 'BEGIN { print (b == "" || a + 0 < b + 0) ? a : b }')
    done
    awk -v name="view_sdc/$mode/$check" -v view="$view_worst" -v signoff="$signoff_worst" 'BEGIN {
      apart = view - signoff
      pass = apart <= 1 && apart >= -1
      printf "%s %s: worst over SS, FF and TT, view %.3f ps, signoff %.3f ps, %.3f ps apart (at most 1)\n", pass ? "PASS" : "FAIL", name, view, signoff, apart
      exit !pass
    }' || status=1
  done
done
exit $status
