#!/bin/bash
# Workload activity checks

set -uo pipefail
cd "$(dirname "$0")/../../.."
netlist=${NETLIST:-build/radio_trigger/4_cts.v}
out=${OUT:-build/checks/workload_activity}
jobs=${JOBS:-4}
mkdir -p "$out"
failed=0

check() {
  echo "workload-activity-check: $1: $2"
  [ "$2" = "as expected" ] || failed=1
}

# Stop on an event queue without its clock
if [ -f "$netlist" ]; then
  scripts/workload_activity --netlist "$netlist" --out "$out/open_clock" --jobs "$jobs" \
    --open-clock u_event_queue.u_memory.u_macro 2>&1 | tee "$out/open_clock.log" | grep -E "^(running|ACTIVITY)"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ] && grep -q "^ACTIVITY FAIL: the bench failed test workload on the netlist, BENCH FAIL " \
      "$out/open_clock.log"; then
    check "event queue clock left open" "as expected"
  else
    check "event queue clock left open" "not stopped by the bench (exit $status, see $out/open_clock.log)"
  fi
else
  check "event queue clock left open" "not run, $netlist is missing"
fi

# Stop on a missing netlist
scripts/workload_activity --netlist "$out/absent.v" --out "$out/absent" > "$out/absent.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -qx "ACTIVITY FAIL: $out/absent.v is missing" "$out/absent.log"; then
  check "missing netlist" "as expected"
else
  check "missing netlist" "not stopped (exit $status, see $out/absent.log)"
fi

[ $failed -eq 0 ] && echo "workload-activity-check: PASS" || echo "workload-activity-check: FAIL"
exit $failed
