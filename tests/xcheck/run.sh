#!/usr/bin/env bash
# four-state Icarus run after reset; 'run.sh bad' must fail (resets never asserted)
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.v rtl/*.v tb/models/fakeram_256x128.v tb/cells/ICGx1_ASAP7_75t_L.v

mode="${1:-good}"
args=""
[ "$mode" = "bad" ] && args="+no_reset"
vvp -n "$out/xcheck.vvp" $args | tee "$out/xcheck_$mode.log"

if [ "$mode" = "bad" ]; then
  if grep -q "^XCHECK PASS" "$out/xcheck_$mode.log"; then
    echo "XCHECK did not fail without reset"; exit 1
  fi
  echo "XCHECK failed as expected without reset"
else
  grep -q "^XCHECK PASS" "$out/xcheck_$mode.log"
fi
