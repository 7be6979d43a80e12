#!/usr/bin/env bash
# make signoff: every level from the committed files to GDS and the hand-off views, then the sign-off command and
# the project's own checks on the final database, each own check also run once on its bad input
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff_own
mkdir -p "$logs"
rm -f "$logs"/*.result "$logs"/*.open
final=build/flow/final.odb
spef=build/flow/final.spef
status=0

# the lanes run in subshells, so each step leaves its verdict in a file
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" > "$logs/$name.result"
    # a failing own check is open only while signoff/pending lists it under its own key
    if ! grep -q "^${name}[[:space:]]" signoff/pending; then
      touch "$logs/$name.open"
    fi
  fi
  cat "$logs/$name.result"
}

# the flow to GDS and the views; nothing below runs without them
if ! make gds views > "$logs/flow.log" 2>&1; then
  tail -30 "$logs/flow.log"
  echo "FAIL flow: the flow did not reach GDS and the views, see $logs/flow.log"
  exit 1
fi
echo "PASS flow"

# own checks on the final database, each beside its bad input, in three lanes beside the sign-off command
floorplan_lane() {
  step utilization make check-floorplan FLOORPLAN_DB=$final
  step utilization_bad make check-floorplan-bad
  step clock_insertion make clock-report CLOCK_DB=$final CLOCK_SPEF=$spef
  step clock_insertion_bad make clock-report-bad CLOCK_DB=build/flow/cts.odb
  step slvt_share make slvt-share SLVT_DB=$final
  step slvt_share_bad make slvt-share-bad SLVT_DB=$final
  step xcheck make xcheck
  step xcheck_bad make xcheck-bad
  step backend_bad make check-backend-bad
  step lef_abstract make check-lef
  step lef_abstract_bad make check-lef-bad
  step datapath_report make datapath-report
}

scan_lane() {
  step scan_shift make scan-shift SCAN_DB=$final
  step scan_shift_bad make scan-shift-bad SCAN_DB=$final
  step scan_shift_mission_bad make scan-shift-mission-bad SCAN_DB=$final
}

compare_lane() {
  step compare_instances make compare-instances
  step compare_instances_bad make compare-instances-bad
  step early_model_bad make compare-instances-early-model-bad
}

floorplan_lane &
scan_lane &
compare_lane &

# the sign-off command, every check in both modes
signoff run signoff/pimc.toml -j 8 ${SIGNOFF_ARGS:-} --out build/signoff/pimc > "$logs/signoff.log" 2>&1
signoff_status=$?
wait
tail -3 "$logs/signoff.log"
[ $signoff_status -eq 0 ] || status=1
step power_report make power-report

echo
cat "$logs"/*.result > "$logs/summary.txt"
echo "own checks: $(grep -c '^PASS' "$logs/summary.txt") passed, $(grep -c '^FAIL' "$logs/summary.txt") failed"
compgen -G "$logs/*.open" > /dev/null && status=1
exit $status
