# Verdicts of the case checks

set -uo pipefail

# Name every line after the check given to source
check_name=$1
failed=0

# Print one expectation and note a miss
check() {
  echo "$check_name: $1: $2"
  [ "$2" = "as expected" ] || failed=1
}

# Close with the verdict
finish() {
  [ $failed -eq 0 ] && echo "$check_name: PASS" || echo "$check_name: FAIL"
  exit $failed
}
