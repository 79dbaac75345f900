#!/bin/bash
# Cone finder checks

set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/eco_cones
out=${OUT:-build/checks/eco_cones}
mkdir -p "$out"
failed=0

check() {
  echo "eco-cones-check: $1: $2"
  [ "$2" = "as expected" ] || failed=1
}

# Find a one-minterm change and keep a restructured cone
python3 scripts/eco_cones.py --old $cases/old.v --new $cases/new.v --renames $cases/renames.txt \
  --nets $cases/nets.txt --out "$out/cones.tcl" --report "$out/cones.txt" > "$out/changed.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -qx "  r1/D" "$out/cones.txt" && grep -q "^changed endpoints 1$" "$out/cones.txt" \
    && grep -q "^restructured endpoints kept 1$" "$out/cones.txt" && grep -q "^connect {r1} D" "$out/cones.tcl"; then
  check "one-minterm change in r1, r2 restructured" "as expected"
else
  check "one-minterm change in r1, r2 restructured" "not found (exit $status, see $out/changed.log)"
fi

# Stop on a register that the release lacks
sed 's/^endmodule$/  sg13g2_dfrbpq_1 r3 (.CLK(clk), .D(d2), .RESET_B(rst_n), .Q());\nendmodule/' $cases/new.v > "$out/added_register.v"
python3 scripts/eco_cones.py --old $cases/old.v --new "$out/added_register.v" --renames $cases/renames.txt \
  --nets $cases/nets.txt --out "$out/added.tcl" --report "$out/added.txt" > "$out/added.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "registers and macros differ" "$out/added.log"; then
  check "added register stops the ECO" "as expected"
else
  check "added register stops the ECO" "not stopped (exit $status, see $out/added.log)"
fi

[ $failed -eq 0 ] && echo "eco-cones-check: PASS" || echo "eco-cones-check: FAIL"
exit $failed
