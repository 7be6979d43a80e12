#!/usr/bin/env bash
# make signoff: every level from the committed files to GDS and the hand-off views, then the sign-off command and
# the project's own checks on the final database, each own check also run once on its bad input
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff_own
mkdir -p "$logs"
final=build/flow/final.odb
spef=build/flow/final.spef
results=()
status=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    results+=("PASS $name ($((SECONDS - start)) s)")
  else
    results+=("FAIL $name ($((SECONDS - start)) s), see $logs/$name.log")
    # a failing own check is open only while signoff/pending lists it under its own key
    if ! grep -q "^${name}[[:space:]]" signoff/pending; then
      status=1
    fi
  fi
  echo "${results[-1]}"
}

# the flow to GDS and the views; nothing below runs without them
if ! make gds views > "$logs/flow.log" 2>&1; then
  tail -30 "$logs/flow.log"
  echo "FAIL flow: the flow did not reach GDS and the views, see $logs/flow.log"
  exit 1
fi
echo "PASS flow"

# the sign-off command, every check in both modes
signoff run signoff/pimc.toml -j 4 --out build/signoff/pimc > "$logs/signoff.log" 2>&1
signoff_status=$?
tail -3 "$logs/signoff.log"
[ $signoff_status -eq 0 ] || status=1

# own checks on the final database, each beside its bad input
step utilization make check-floorplan FLOORPLAN_DB=$final
step utilization_bad make check-floorplan-bad
step clock_insertion make clock-report CLOCK_DB=$final CLOCK_SPEF=$spef
step clock_insertion_bad make clock-report-bad CLOCK_DB=build/flow/cts.odb
step slvt_share make slvt-share SLVT_DB=$final
step slvt_share_bad make slvt-share-bad SLVT_DB=$final
step scan_shift make scan-shift SCAN_DB=$final
step scan_shift_bad make scan-shift-bad SCAN_DB=$final
step scan_shift_mission_bad make scan-shift-mission-bad SCAN_DB=$final
step xcheck make xcheck
step xcheck_bad make xcheck-bad
step compare_instances make compare-instances
step compare_instances_bad make compare-instances-bad
step early_model_bad make compare-instances-early-model-bad
step backend_bad make check-backend-bad

echo
printf '%s\n' "${results[@]}" > "$logs/summary.txt"
echo "own checks: $(grep -c '^PASS' "$logs/summary.txt") passed, $(grep -c '^FAIL' "$logs/summary.txt") failed"
exit $status
