#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# the done counter's mutant of signoff's mutant check, proved against the rtl by property-directed
# reachability; the same proof on a damaged mutant must fail, or the miter proves nothing
out=$(realpath -m "${PROOF_OUT:-build/proofs}")

for tool in sby yosys yosys-abc patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL mutant_proof: $tool not found"
    exit 1
  fi
done

# prove NAME PATCH VERDICT: VERDICT is PASS for a mutant that must be equivalent, FAIL for a damaged one
prove() {
  local name=$1 patch=$2 expected=$3
  local work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp rtl/chq_control_counter.sv "$work/mutant.sv"
  if ! patch --quiet "$work/mutant.sv" "$patch"; then
    echo "FAIL mutant_proof/$name: $patch does not apply to rtl/chq_control_counter.sv"
    return 1
  fi
  sed -i 's/^module chq_control_counter /module chq_control_counter_mutant /' "$work/mutant.sv"
  if ! grep -q '^module chq_control_counter_mutant ' "$work/mutant.sv"; then
    echo "FAIL mutant_proof/$name: no module chq_control_counter in the mutant"
    return 1
  fi

  cat > "$work/proof.sby" <<EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv ICGx2_ASAP7_75t_L.sv
read_verilog -sv -formal chq_clock_gate.sv chq_control_counter.sv mutant.sv done_counter_miter.sv
prep -top done_counter_miter

[files]
$PWD/tb/models/ICGx2_ASAP7_75t_L.sv
$PWD/rtl/chq_clock_gate.sv
$PWD/rtl/chq_control_counter.sv
$PWD/tests/proofs/done_counter_miter.sv
$work/mutant.sv
EOF

  (cd "$work" && timeout 900 sby -f proof.sby > sby.log 2>&1)
  local done_line
  done_line=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$work/sby.log" | tail -n 1)
  case "$done_line" in
    "DONE (PASS, rc=0)") verdict=PASS ;;
    "DONE (FAIL, rc=2)") verdict=FAIL ;;
    *)
      echo "FAIL mutant_proof/$name: the proof did not decide (${done_line:-no verdict}), see $work/sby.log"
      return 1
      ;;
  esac
  grep -m 1 'failed assertion' "$work/sby.log"
  if [ "$verdict" != "$expected" ]; then
    echo "FAIL mutant_proof/$name: the proof gave $verdict, $expected expected, see $work/sby.log"
    return 1
  fi
  echo "PASS mutant_proof/$name: the proof gave $verdict, as expected"
}

status=0
prove done_counter tests/cases/proofs/done_counter.mutant.patch PASS || status=1
prove done_counter_damaged tests/cases/proofs/done_counter.damaged.patch FAIL || status=1
exit $status
