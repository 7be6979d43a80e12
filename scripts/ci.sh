#!/usr/bin/env bash
# the project's test command: the function checks in parallel lanes beside the flow through global placement
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status
begin=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$logs/$name.status"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
}

passed() {
  grep -q "^PASS" "$logs/$1.status" 2> /dev/null
}

units=()
for unit in tests/unit/*/run.sh; do
  units+=("unit-$(basename "$(dirname "$unit")")")
done

# The flow is the longest lane, so the function checks run at a lower
# priority to leave it the cores it asks for.
flow_lane() {
  step flow make place-global
  if passed flow; then
    step check-floorplan make check-floorplan &
    step check-floorplan-bad make check-floorplan-bad &
    step check-flow-bad make check-flow-bad &
    step signoff-early make early &
    wait
  fi
}

signoff_lane() {
  step signoff-function make signoff-ci
}

# bench and bench-selftest share build/tb, xcheck and xcheck-bad share build/xcheck
bench_lane() {
  step model make model-check
  step xcheck make xcheck
  step xcheck-bad make xcheck-bad
  step bench make bench
  step bench-selftest make bench-selftest
}

unit_lane() {
  local unit
  for unit in "${units[@]}"; do
    step "$unit" bash "tests/unit/${unit#unit-}/run.sh"
  done
}

formal_lane() {
  step formal make formal
  step formal-bad make formal-bad
  step check-lef-selftest make check-lef-selftest
}

flow_lane &
for lane in signoff_lane bench_lane unit_lane formal_lane; do
  (renice -n 10 -p $BASHPID > /dev/null; $lane) &
done
wait

# every step counts, and a step that did not run is a failure
steps=(model xcheck xcheck-bad bench bench-selftest signoff-function "${units[@]}" formal formal-bad check-lef-selftest
  flow check-floorplan check-floorplan-bad check-flow-bad signoff-early)
count=0
failures=""
echo
for name in "${steps[@]}"; do
  if passed "$name"; then
    count=$((count + 1))
    continue
  fi
  failures="$failures $name"
  if [ -f "$logs/$name.status" ]; then
    echo "FAIL $name, last lines of $logs/$name.log:"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  else
    echo "FAIL $name: not run"
  fi
done

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$count passed, $(( ${#steps[@]} - count )) failed, $(( (SECONDS - begin) / 60 )) min $(( (SECONDS - begin) % 60 )) s"
[ -z "$failures" ]
