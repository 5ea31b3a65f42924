#!/bin/bash
cd "$(dirname "$0")/../../.."
cases=tests/cases/activ_fill
work=${ACTIV_FILL_WORK:-build/checks/activ_fill}
python=${ACTIV_FILL_PYTHON:-${PYTHON_EXE:-python3}}
export PYTHONDONTWRITEBYTECODE=1
rm -rf "$work" && mkdir -p "$work"
"$python" $cases/make_gds.py "$work" || exit 1
passed=0
failed=0

expect() {
  local name=$1 result=$2 pattern=$3
  shift 3
  local output status
  output=$("$python" flow/pampero/activ_fill.py "$@" 2>&1)
  status=$?
  local outcome=pass
  [ $status -eq 0 ] || outcome=fail
  if [ $outcome = $result ] && grep -q -- "$pattern" <<<"$output"; then
    echo "$name: $result as expected"
    passed=$((passed + 1))
  else
    echo "$name: expected to $result with '$pattern', exit $status"
    echo "$output" | tail -n 20
    failed=$((failed + 1))
  fi
}

expect half_free pass "^ACTIV FILL PASS" "$work/half_free.gds" "$work/half_free_filled.gds" --top pampero
expect crowded fail "^FAIL global Activ .* under 36.00%" "$work/crowded.gds" "$work/crowded_filled.gds" --top pampero
expect other_top fail "^FAIL no cell pampero" "$work/other_top.gds" "$work/other_top_filled.gds" --top pampero
expect missing_gds fail "^FAIL cannot read" "$work/missing.gds" "$work/missing_filled.gds" --top pampero

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
