#!/bin/bash
# Edge detector test on rtl/ and before the mend

cd "$(dirname "$0")/../../.."
source tests/check_common.sh reset-edge-check || exit 1
cases=tests/cases/reset_edge
out=${OUT:-build/radio_trigger/reset_edge}
jobs=${JOBS:-2}
mkdir -p "$out"

# Show each case of a run and the first faults
summary() {
  grep -E "reset_edge: case .*: (PASS|FAIL)$" "$1" | sed 's/^\[[0-9]*\] reset_edge: /  /'
  grep "BENCH FAIL .*: " "$1" | awk -F ': ' '!seen[$2]++' | sed 's/^/  /'
  grep -E "^reset_edge: [0-9]+ passed|^reset-edge: (PASS|FAIL)" "$1" | sed 's/^/  /'
}

# Pass on rtl/
echo "reset-edge-check: running the test on rtl/ ..."
scripts/reset_edge_sim --out "$out/rtl" --jobs "$jobs" > "$out/rtl.log" 2>&1
status=$?
summary "$out/rtl.log"
if [ $status -eq 0 ] && grep -q "^reset-edge: PASS" "$out/rtl.log"; then
  check "rtl/ passes" "as expected"
else
  check "rtl/ passes" "it does not (exit $status, see $out/rtl.log)"
fi

# Fail before the mend
# A build or bench fault is no proof, only a bench that runs every case and fails some.
copy="$out/before_mend"
if ! scripts/patched_copy "$copy" "$cases/before_mend.patch"; then
  check "before the mend, the test fails" "the patch does not apply"
else
  echo "reset-edge-check: running the test on rtl/ with $cases/before_mend.patch ..."
  scripts/reset_edge_sim --root "$copy" --out "$copy" --jobs "$jobs" > "$copy/test.log" 2>&1
  status=$?
  summary "$copy/test.log"
  if [ $status -ne 0 ] && grep -q "^reset-edge: FAIL" "$copy/test.log" \
      && grep -qE "^reset_edge: [0-9]+ passed, [1-9][0-9]* failed$" "$copy/test.log"; then
    check "before the mend, the test fails" "as expected"
  else
    check "before the mend, the test fails" "it does not (exit $status, see $copy/test.log)"
  fi
fi

finish
