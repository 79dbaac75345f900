#!/bin/bash
# Lint on rtl/ and on the cases

cd "$(dirname "$0")/../../.."
source tests/check_common.sh lint-check || exit 1
cases=tests/cases/lint
out=${OUT:-build/radio_trigger/lint}
mkdir -p "$out"

# Lint a copy of rtl/ with patches, or rtl/ itself without, and match the closing line
# Arguments: the case's name, its patches, extra lint options and the closing line expected.
lint_case() {
  local name=$1 patches=$2 options=$3 expected=$4
  local folder="$out/$name" root=. patch files=()
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ -n "$patches" ]; then
    root="$folder/copy"
    for patch in $patches; do files+=("$cases/$patch.patch"); done
    if ! scripts/patched_copy "$root" "${files[@]}"; then
      check "$name" "the patches do not apply"
      return
    fi
  fi
  echo "lint-check: $name: running the lint${patches:+ with $patches}${options:+ $options} ..."
  read -r -a extra <<< "$options"
  scripts/lint --root "$root" --out "$folder" "${extra[@]}" > "$folder/lint.log" 2>&1
  grep -E "^lint: (waiver|FAIL|PASS)|^%Warning-SYNCASYNCNET|^%Error" "$folder/lint.log" | head -8 | sed 's/^/  /'
  if tail -1 "$folder/lint.log" | grep -qE "^${expected}$"; then
    check "$name" "as expected"
  else
    check "$name" "it does not end with \"$expected\", see $folder/lint.log"
  fi
}

lint_case rtl "" "" "lint: PASS in [0-9]+ s"
lint_case before_mend "before_mend" "" "lint: FAIL: 2 waivers of SYNCASYNCNET in rtl/"
lint_case before_mend_unwaived "before_mend unwaived" "" "lint: FAIL: 1 SYNCASYNCNET report"
lint_case before_mend_blanket "before_mend blanket" "" "lint: FAIL: 1 SYNCASYNCNET report"
lint_case waiver "waiver" "" "lint: FAIL: 2 waivers of SYNCASYNCNET in rtl/"
lint_case syntax_error "syntax_error" "" "lint: FAIL: verilator stopped with code [0-9]+, [0-9]+ errors?"
lint_case silent_tool "" "--verilator true" "lint: FAIL: nothing in the output could be read"

finish
