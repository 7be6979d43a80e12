#!/usr/bin/env bash
# the project's test command: function checks beside the flow through global placement
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# flow through global placement, in the background
( step flow make place-global ) > "$logs/flow.status" 2>&1 &
flow_pid=$!

step model make model-check
step xcheck make xcheck
step xcheck-bad make xcheck-bad
step bench make bench
step bench-selftest make bench-selftest
step signoff-function make signoff-ci
for unit in tests/unit/*/run.sh; do
  step "unit-$(basename "$(dirname "$unit")")" bash "$unit"
done

wait $flow_pid
cat "$logs/flow.status"
if grep -q "^PASS flow" "$logs/flow.status"; then
  passed=$((passed + 1))
  step check-floorplan make check-floorplan
  step check-floorplan-bad make check-floorplan-bad
  step check-flow-bad make check-flow-bad
  step signoff-early make early
else
  failed=$((failed + 1))
  failures="$failures flow"
fi

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
