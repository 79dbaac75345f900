#!/bin/bash
# Current-density check on bad inputs

set -u
if [ $# -ne 3 ]; then
  echo "usage: tests/cases/current_density/run.sh LAYOUT.odb IR_FOLDER OUT_FOLDER"
  exit 1
fi
layout=$1
ir=$2
out=$3
here=$(dirname "$0")
: "${TECH_LEF:?TECH_LEF is not set}"

# Make the bad inputs
mkdir -p "$out"
echo "== making cases in $out"
openroad -python -exit "$here/make_cases.py" "$layout" "$ir" "$out" || { echo "current_density cases: FAIL: make_cases.py failed"; exit 1; }

# Run the check on one case
# The case passes when the check exits with an error and prints every expected line.
failed=""
run_case() {
  local name=$1
  shift
  echo "== $name"
  if openroad -python -exit scripts/current_density.py "$@" > "$out/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    failed="$failed $name"
    return
  fi
  while read -r pattern; do
    if ! grep -Eq -- "$pattern" "$out/$name.log"; then
      echo "$name: no line matches $pattern"
      failed="$failed $name"
      return
    fi
  done < "$here/expected/$name.txt"
  grep -E -f "$here/expected/$name.txt" "$out/$name.log" | head -5
}

run_case missing_file "$layout" "$TECH_LEF" "$out/missing/VDD.current.csv" "$ir/VSS.current.csv"
run_case unparsed_row "$layout" "$TECH_LEF" "$out/unparsed/VDD.current.csv" "$out/unparsed/VSS.current.csv"
run_case not_a_number "$layout" "$TECH_LEF" "$out/not_a_number/VDD.current.csv" "$out/not_a_number/VSS.current.csv"
run_case thin_pins "$out/thin_pins.odb" "$TECH_LEF" "$ir/VDD.current.csv" "$ir/VSS.current.csv"

if [ -n "$failed" ]; then
  echo "current_density cases: FAIL:$failed"
  exit 1
fi
echo "current_density cases: PASS: the check fails on every bad input"
