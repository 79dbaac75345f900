#!/bin/bash
# Antenna stage
#
# check_antennas, which the routing stage's and the ECO's repairs use, counts a diode or driver
# for a gate as soon as any metal joins it, so a gate that long wire on a low level joins to a
# diode only on a higher level passes there and breaks the kit's rule on the GDS. This stage
# streams the fixed layout, runs the strict antenna check on it (scripts/antenna_strict.sh) and
# gives every gate that it finds over the limit a diode beside the gate (flow/antenna_fix.tcl),
# on the routed database. It writes 6_antenna.odb and 6_antenna.def, or nothing when no gate is
# over the limit.

set -uo pipefail
fail() { echo "antenna stage: FAIL: $*"; exit 1; }
: "${BUILD:?BUILD is not set}"
: "${DESIGN:?DESIGN is not set}"
: "${THREADS:?THREADS is not set}"
check=$BUILD/reports/6_antenna_check
rm -f "$BUILD/6_antenna.odb" "$BUILD/6_antenna.def" "$BUILD/6_antenna_check.gds"
mkdir -p "$check"

STREAM_OUT=$BUILD/6_antenna_check.gds klayout -zz -r flow/stream.py || fail "the layout was not streamed"
rm -f "$check/gates.txt"
ANTENNA_GATES=$check/gates.txt PYTHON_EXE=${PYTHON_EXE:-python3} \
  scripts/antenna_strict.sh "$BUILD/6_antenna_check.gds" "$DESIGN" "$check" "$THREADS"
# The check fails on gates over the limit, which this stage repairs; any other failure leaves
# no list of gates
[ -f "$check/gates.txt" ] || fail "the strict antenna check wrote no list of gates (see $check)"
rm -f "$BUILD/6_antenna_check.gds"
if [ ! -s "$check/gates.txt" ]; then
  echo "antenna stage: no gate over the limit"
  exit 0
fi
echo "antenna stage: $(wc -l < "$check/gates.txt") gates over the limit"
openroad -no_init -no_splash -exit -threads "$THREADS" flow/antenna_fix.tcl || fail "the repair failed"
