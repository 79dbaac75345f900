#!/bin/bash
# MBIST request and start test on rtl/ and before the mend
# before_mend.patch reverts commit 8d80a2f ("A start of the path waits from the clock in which an
# MBIST request is taken ...") on the current RTL. make mend-patches writes it.
#
# Not checked:
# - STATUS is read over APB no closer than about 25 clocks after the request, so RUNNING in the
#   pending clocks is seen only through the bench's probe of the register file's status input.
# - m0 after the run comes from that probe and from the first trigger, which needs THRESH and
#   TRIG_EN written late in the run. Only mbist_start_quiet runs without them, and there the probe
#   alone gives m0.
# - Only one stimulus, one readout state (no event in flight at the request) and ORDER 3 are run,
#   and test_mbist_fail is never high.
# - A write or 1PPS edge one edge before the request is taken, or two or more edges after it, is
#   not run.

cd "$(dirname "$0")/../../.."
source tests/check_common.sh mbist-start-check || exit 1
cases=tests/cases/mbist_start
out=${OUT:-build/radio_trigger/mbist_start}
jobs=${JOBS:-2}
mkdir -p "$out"

# The cases that the RTL before the mend must fail by a comparison
held_off="mbist_start_write mbist_start_quiet enable_at_request enable_after_request pps_before_request pps_at_request"

# Show each case's mismatches and verdict
# NOISE_B and the coefficients after COEF_A1 repeat what NOISE_A and COEF_A1 show, so they are left out.
summary() {
  grep -E ": MISMATCH$" "$1" | grep -vE ": (NOISE_B|COEF_A[2-9]|COEF_B[0-9]) during the run: " | sed 's/^/  /'
  grep -E "^mbist-start: [a-z_]+: (PASS|FAIL|FAULT)" "$1" | sed 's/^/  /'
  grep -E "^mbist-start: (FAIL: |[0-9]+ passed, [0-9]+ failed)" "$1" | sed 's/^/  /'
}

# Pass on rtl/
echo "mbist-start-check: running the test on rtl/ ..."
scripts/mbist_start_sim --out "$out/rtl" --jobs "$jobs" > "$out/rtl.log" 2>&1
status=$?
summary "$out/rtl.log"
if [ $status -eq 0 ] && grep -qE "^mbist-start: [1-9][0-9]* passed, 0 failed" "$out/rtl.log"; then
  check "rtl/ passes" "as expected"
else
  check "rtl/ passes" "it does not (exit $status, see $out/rtl.log)"
fi

# Fail before the mend
# A build or bench fault is no proof, only cases that ran and failed their comparison are.
copy="$out/before_mend"
if ! scripts/patched_copy "$copy" "$cases/before_mend.patch"; then
  check "before the mend, the test fails" "the patch does not apply"
else
  echo "mbist-start-check: running the test on rtl/ with $cases/before_mend.patch ..."
  scripts/mbist_start_sim --root "$copy" --out "$copy" --jobs "$jobs" > "$copy/test.log" 2>&1
  status=$?
  summary "$copy/test.log"
  faults=$(grep -cE "^mbist-start: ([a-z_]+: FAULT|FAIL: )" "$copy/test.log")
  missing=""
  for name in $held_off; do
    grep -q "^mbist-start: $name: FAIL, the comparison failed" "$copy/test.log" || missing="$missing $name"
  done
  if [ $status -ne 0 ] && [ "$faults" -eq 0 ] && [ -z "$missing" ]; then
    check "before the mend, the test fails" "as expected"
  else
    check "before the mend, the test fails" \
      "it does not (exit $status, $faults faults, no failed comparison in:${missing:- none}, see $copy/test.log)"
  fi
fi

finish
