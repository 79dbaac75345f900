#!/bin/bash
# Four-state reset check

set -euo pipefail
cd "$(dirname "$0")/.."

work=${XCHECK_DIR:-build/checks/xcheck}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

# Collect sources
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
mapfile -t rtl < <(jq -r ".files[]" "${XCHECK_DESIGN:-design.json}")
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL"
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in $(jq -r '.macros[]' design.json); do
  models+=("$memories/$macro.v")
done
for file in tb/xcheck_tb.sv "${rtl[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done

# Compile
# Concurrent assertions are left out, since Icarus does not support them.
echo "xcheck: compiling ${#rtl[@]} RTL files and ${#models[@]} kit models"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
    tb/xcheck_tb.sv "${rtl[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | head -40
  fail "compilation failed, see $work/compile.log"
fi

# Simulate
echo "xcheck: simulating, plusargs: ${*:-none}"
status=0
timeout "${XCHECK_TIMEOUT:-600}" vvp -n "$work/xcheck.vvp" "$@" 2>&1 | tee "$work/xcheck.log" || status=$?
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -qx "XCHECK PASS" "$work/xcheck.log" || fail "a control output is unknown or the run did not finish"
echo "xcheck: PASS"
