#!/usr/bin/env bash
# Usage: tests/unit/accum/timing.sh [map]
# Setup timing of cross_accum alone after placement at the slow corner, with the
# flow's synthesis settings. "map" replaces abc's default script by its map command.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mapping=${1:-default}
out=$root/build/unit/accum/timing_$mapping

for tool in yosys openroad; do
  command -v $tool > /dev/null || { echo "TIMING FAIL: $tool not found"; exit 1; }
done

rtl_files=()
for file in booth_row booth_pp compress_42 compress_52 compress_tree prefix_add booth_mul clock_gate \
            accum_lane accum_update cross_accum; do
  rtl_files+=("$root/rtl/$file.v")
done

mkdir -p "$out"
cd "$root"
OUT=$out MAPPING=$mapping RTL_FILES="${rtl_files[*]}" yosys -c tests/unit/accum/timing_synth.tcl > "$out/synth.log" 2>&1 \
  || { echo "TIMING FAIL: synthesis, see $out/synth.log"; exit 1; }
echo "cells after synthesis: $(grep -m 1 -E '^ +[0-9]+ .*cells$' "$out/synth_stat.txt" | awk '{print $1}')"
OUT=$out openroad -exit -no_init tests/unit/accum/timing_place.tcl > "$out/place.log" 2>&1 \
  || { echo "TIMING FAIL: placement, see $out/place.log"; exit 1; }
grep -E '^(Design area|worst slack|tns|violating)' "$out/place.log"
slack=$(awk '/^worst slack max/ {print $4}' "$out/place.log")
[ -n "$slack" ] || { echo "TIMING FAIL: no slack reported, see $out/place.log"; exit 1; }
if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
  echo "TIMING FAIL: worst setup slack $slack ps"
  exit 1
fi
echo "TIMING PASS"
