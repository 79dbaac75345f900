#!/bin/bash
# Register write test on the mutants

cd "$(dirname "$0")/../../.."
source tests/check_common.sh config-write-check || exit 1
cases=tests/cases/config_write
out=${OUT:-build/radio_trigger/config_write}
jobs=${JOBS:-2}
read -r -a args <<< "${ARGS:-}"
mkdir -p "$out"

# Show how a run ended
summary() {
  grep "MISMATCH" "$1" | sed 's/^ */  /' | head -6
  grep -E "^config-write: [0-9]+ writes, [0-9]+ trig_out|^config-write: (PASS|FAIL)$" "$1" | sed 's/^/  /'
}

# Pass on rtl/, so that a failing mutant shows the mutation and nothing else
echo "config-write-check: running the test on rtl/ ..."
scripts/config_write_sim --out "$out/rtl" --jobs "$jobs" "${args[@]}" > "$out/rtl.log" 2>&1
status=$?
summary "$out/rtl.log"
if [ $status -eq 0 ] && grep -qx "config-write: PASS" "$out/rtl.log"; then
  check "rtl/ passes" "as expected"
else
  check "rtl/ passes" "it does not (exit $status, see $out/rtl.log)"
fi

# Fail on each mutant
patches=$(ls $cases/*.patch 2> /dev/null)
[ -n "$patches" ] || check "mutants" "no patch in $cases"
for patch in $patches; do
  name=$(basename "$patch" .patch)
  copy="$out/$name"
  if ! scripts/patched_copy "$copy" "$patch"; then
    check "$name fails" "the patch does not apply"
    continue
  fi
  echo "config-write-check: running the test on rtl/ with $patch ..."
  scripts/config_write_sim --root "$copy" --out "$copy" --jobs "$jobs" "${args[@]}" > "$copy/test.log" 2>&1
  status=$?
  summary "$copy/test.log"

  # A build or bench fault is no proof, only a failed comparison with the model is
  if [ $status -ne 0 ] && grep -qx "config-write: FAIL" "$copy/test.log" \
      && grep -qE "^config-write: [0-9]+ writes, [0-9]+ trig_out" "$copy/test.log"; then
    check "$name fails" "as expected"
  else
    check "$name fails" "it does not (exit $status, see $copy/test.log)"
  fi
done

finish
