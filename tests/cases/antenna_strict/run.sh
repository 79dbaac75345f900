#!/bin/bash
# Cases of the strict antenna check
#
# make_cases.py draws four small layouts; the check must fail ratio_230 and diode_metal2, pass
# ratio_210 (listing it as standing) and diode_metal1, and fail on a layout that does not exist.

set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${OUT:-build/checks/antenna_strict_cases}
python=${PYTHON_EXE:-python3}
rm -rf "${out:?}"
mkdir -p "$out"
"$python" tests/cases/antenna_strict/make_cases.py "$out/cases" > "$out/make_cases.log" 2>&1 \
  || { echo "antenna-strict-check: FAIL: the cases were not drawn (see $out/make_cases.log)"; exit 1; }

failed=""
check() {
  local name=$1 expect=$2 gds=$3
  PYTHON_EXE=$python scripts/antenna_strict.sh "$gds" antenna_case "$out/$name" 1 > "$out/$name.log" 2>&1
  local status=$?
  local verdict=$([ $status -eq 0 ] && echo pass || echo fail)
  echo "$name: check ${verdict}ed, expected to $expect: $(grep -E '^antenna-strict: (PASS|FAIL)' "$out/$name.log" | tail -1)"
  [ "$verdict" = "$expect" ] || failed="$failed $name"
}
check ratio_230 fail "$out/cases/ratio_230.gds"
check ratio_210 pass "$out/cases/ratio_210.gds"
check diode_metal1 pass "$out/cases/diode_metal1.gds"
check diode_metal2 fail "$out/cases/diode_metal2.gds"
check missing fail "$out/cases/missing.gds"
grep -q "standing within 10%:" "$out/ratio_210.log" || failed="$failed ratio_210-not-listed"

if [ -n "$failed" ]; then
  echo "antenna-strict-check: FAIL:$failed"
  exit 1
fi
echo "antenna-strict-check: PASS"
