#!/bin/bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/expect_failure.sh EXPECTED OUTPUT COMMAND..."
  exit 1
fi
expected=$1
output=$2
shift 2
name=$(basename "$(dirname "$expected")")
if [ ! -s "$expected" ]; then
  echo "expect_failure: no expected lines in $expected"
  exit 1
fi

"$@" > "$output" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "$name passed its damaged input: $*"
  exit 1
fi
missed=0
while read -r line; do
  if ! grep -qF -- "$line" "$output"; then
    echo "$name missed: $line"
    missed=1
  fi
done < "$expected"
if [ $missed -ne 0 ]; then
  exit 1
fi
echo "$name failed its damaged input with exit status $status and every expected line"
