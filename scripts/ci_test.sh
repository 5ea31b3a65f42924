#!/usr/bin/env bash
# Every check of a landing, in order; a step that can't run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
  fi
  tail -n 15 "build/ci/$name.log"
}

# TOOLS
step tools bash -c 'for tool in signoff verilator yosys openroad klayout make python3; do command -v $tool || { echo "missing $tool"; exit 1; }; done'

# MODEL
step model make model-test

# OWN CHECKS
step own-checks-selftest make own-checks-selftest
step activ-fill-selftest make activ-fill-selftest
step reset-sim make reset-sim
step reset-sweep make reset-sweep
step flat-timing-selftest make flat-timing-selftest
step handoff-selftest make handoff-selftest

# FUNCTION
step function-pampero make function
step function-sector make function-sector

# SECTOR THROUGH GLOBAL PLACEMENT
step sector-gpl make sector-gpl-ci

# TOP SYNTHESIS
# The top is synthesised against the placed sector's views here; the routed
# views take the whole sector flow, which CI leaves to make signoff.
step pampero-synth make pampero-synth SECTOR_VIEW_SOURCE=sector-abstract-placed

# EARLY CONSTRAINT CHECKS
step early-sector make early-sector
step early-pampero make early-pampero

# FLOORPLAN AND SCAN TARGETS
step targets make check-targets
step targets-selftest make check-targets-selftest

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
