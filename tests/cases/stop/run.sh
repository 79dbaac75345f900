#!/bin/bash
# Stop test on rtl/ and on the RTL before the mend
# before_mend.patch reverts the stop's mend (a6d14ef and 145cc9d) on the current RTL. It also reverts
# the start hold of 8d80a2f, which changed the lines next to the stop's. make mend-patches writes it.

cd "$(dirname "$0")/../../.."
source tests/check_common.sh stop-check || exit 1
cases=tests/cases/stop
out=${OUT:-build/radio_trigger/stop}
jobs=${JOBS:-2}
mkdir -p "$out"

# Show how a run ended
summary() {
  grep -E "MISMATCH" "$1" | sed 's/^/  /' | head -12
  grep -E "^stop: cases: |^stop: [0-9]+ passed, [0-9]+ failed" "$1" | sed 's/^/  /'
}

# Pass on rtl/
echo "stop-check: running the test on rtl/ ..."
scripts/stop_sim --out "$out/rtl" --jobs "$jobs" > "$out/rtl.log" 2>&1
status=$?
summary "$out/rtl.log"
if [ $status -eq 0 ] && grep -qE "^stop: [0-9]+ passed, 0 failed" "$out/rtl.log"; then
  check "rtl/ passes" "as expected"
else
  check "rtl/ passes" "it does not (exit $status, see $out/rtl.log)"
fi

# Fail on the RTL before the mend
copy="$out/before_mend"
if ! scripts/patched_copy "$copy" "$cases/before_mend.patch"; then
  check "before_mend fails" "the patch does not apply"
else
  echo "stop-check: running the test on rtl/ with $cases/before_mend.patch ..."
  scripts/stop_sim --root "$copy" --out "$copy" --jobs "$jobs" > "$copy/test.log" 2>&1
  status=$?
  summary "$copy/test.log"

  # A build or bench fault is no proof, only cases that ran and failed their comparison are
  faults=$(grep -cE "^stop: [^ ]+: FAIL, (the stimulus|the simulation)" "$copy/test.log")
  compared=$(grep -cE "^stop: [^ ]+: FAIL, the comparison failed" "$copy/test.log")
  if [ $status -ne 0 ] && [ "$faults" -eq 0 ] && [ "$compared" -gt 0 ]; then
    check "before_mend fails" "as expected"
  else
    check "before_mend fails" "it does not (exit $status, $compared failed comparisons, $faults faults, see $copy/test.log)"
  fi
fi

finish
