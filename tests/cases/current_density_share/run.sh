#!/bin/bash
# Cut share of the current-density check

set -uo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/current_density_share
out=${OUT:-build/checks/current_density_share}
: "${PDK_ROOT:?PDK_ROOT is not set}"
export TECH_LEF=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if [ ! -f "$TECH_LEF" ]; then
  echo "current_density_share: FAIL: $TECH_LEF does not exist"
  exit 1
fi
command -v openroad > /dev/null || { echo "current_density_share: FAIL: openroad is not on the path"; exit 1; }
mkdir -p "$out"

for variant in alone neighbour; do
  # Build and solve the variant
  # Old results are removed first, so a variant that fails to build cannot leave stale tables behind.
  echo "== $variant"
  rm -rf "${out:?}/$variant"
  if ! CASE_OUT=$out/$variant CASE_VARIANT=$variant openroad -no_init -no_splash -exit -threads 1 \
      $case_dir/make_case.tcl < /dev/null > "$out/$variant.log" 2>&1; then
    echo "current_density_share: FAIL: $variant did not build (see $out/$variant.log)"
    exit 1
  fi
  grep "^current_density_share:" "$out/$variant.log"

  # Run the check on both rails
  # Ignore the check's exit status, because neighbour is expected to fail it. stack_share.py
  # judges the log instead.
  openroad -python -threads 1 -exit scripts/current_density.py "$out/$variant/case.odb" "$TECH_LEF" \
    "$out/$variant/VDD.current.csv" "$out/$variant/VSS.current.csv" < /dev/null > "$out/$variant/check.log" 2>&1
  grep -E "^current_density: (PASS|FAIL)|^  Via1 +VSS" "$out/$variant/check.log"
done

# Compare the stack in both variants
echo "== comparing"
openroad -python -threads 1 -exit $case_dir/stack_share.py "$out/alone" "$out/neighbour" < /dev/null 2>&1 \
  | tee "$out/share.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^current_density_share: PASS" "$out/share.log"; then
  echo "current_density_share: FAIL: the comparison did not pass (exit $status, see $out/share.log)"
  exit 1
fi
