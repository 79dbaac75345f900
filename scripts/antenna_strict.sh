#!/bin/bash
# Strict antenna check of a GDS
#
# Runs the kit's KLayout antenna deck with two changes made at run time, into the output folder:
# a diode protects a gate only on the metal levels at which metal joins it to the gate, and
# every gate is held to the ratio without a diode (Ant.b for metal, Ant.d for vias). The kit's
# deck as installed counts a diode on every level once any metal joins it, and so passes a gate
# whose diode only a higher metal reaches. The copy also sees the metal and the gates inside the
# SRAM macros, which the macros' abstracts do not give to check_antennas. scripts/antenna_strict.py
# then judges the report: ratios up to 10% over the limit are listed as standing, more fail.
#
# Usage: antenna_strict.sh LAYOUT.gds TOPCELL OUTDIR THREADS

set -uo pipefail
fail() { echo "antenna-strict: FAIL: $*"; exit 1; }
[ $# -eq 4 ] || fail "usage: antenna_strict.sh LAYOUT.gds TOPCELL OUTDIR THREADS"
gds=$(realpath -m "$1"); top=$2; out=$(realpath -m "$3"); threads=$4
here=$(dirname "$(realpath "$0")")
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${PYTHON_EXE:?PYTHON_EXE is not set}"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || fail "$gds does not exist"
[ -f "$deck_dir/antenna.drc" ] || fail "$deck_dir/antenna.drc does not exist"
command -v klayout > /dev/null || fail "klayout is not on the path"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log" "$out/klayout.log"

# Write the strict deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc" \
  || fail "cannot write $out/strict.drc"
# Each change must have taken, or the deck is not the strict one
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the kit's deck has no diode flag to clear"
grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" || fail "the kit's deck has no per-layer net evaluation to extend"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc" || fail "the kit's deck has no per-layer ratio to change"
grep -q "^script_dir = '$deck_dir'" "$out/strict.drc" || fail "the kit's deck has no script_dir to set"

# Run it
echo "antenna-strict: running the strict deck on $gds ($top) with $threads threads"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out/antenna.log" < /dev/null > "$out/klayout.log" 2>&1
status=$?
echo "antenna-strict: the deck took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "klayout ended with status $status (see $out/klayout.log)"
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck did not reach its last rule (see $out/antenna.log)"
grep -q "ERROR" "$out/klayout.log" && fail "klayout printed an error (see $out/klayout.log)"
"$PYTHON_EXE" "$here/antenna_strict.py" "$out/antenna.lyrdb" "$out/antenna.log" \
  "$deck_dir/sg13g2_tech_default.json" | tee "$out/antenna_strict.txt"
exit "${PIPESTATUS[0]}"
