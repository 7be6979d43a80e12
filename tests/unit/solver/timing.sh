#!/usr/bin/env bash
# Usage: tests/unit/solver/timing.sh [flow|delay]
# Synthesizes the solver alone and places it, then reports the slow-corner
# setup slack with an ideal clock. "flow" maps with the flow's abc call,
# "delay" with a delay-oriented abc script at 750 ps, which leaves room
# for the clock-to-output, setup, uncertainty and wires that abc omits.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
mapping=${1:-delay}
out=build/unit/solver

for tool in yosys openroad; do
  command -v $tool > /dev/null || { echo "TIMING FAIL: $tool not found"; exit 1; }
done

case $mapping in
  flow) export ABC_SCRIPT= ;;
  delay) export ABC_SCRIPT='+strash;dch;map,-D,750;topo;buffer,-p;upsize,-D,750;dnsize,-D,750' ;;
  *) echo "TIMING FAIL: unknown mapping $mapping"; exit 1 ;;
esac

files=""
for name in booth_row booth_pp compress_42 compress_52 compress_tree prefix_add booth_mul clock_gate \
            f24_lzc f24_align f24_mul f24_add f24_rcp f24_to_int solver_regfile solver_program solver; do
  files="$files rtl/$name.v"
done
export RTL_FILES=$files

mkdir -p $out/synth
yosys -q -l $out/synth/synth.log -c tests/unit/solver/synth.tcl > /dev/null 2>&1 \
  || { echo "TIMING FAIL: synthesis, see $out/synth/synth.log"; exit 1; }
timeout 1800 openroad -exit -no_init tests/unit/solver/place.tcl > $out/place.log 2>&1 \
  || { echo "TIMING FAIL: placement, see $out/place.log"; exit 1; }
cp $out/place.rpt $out/place_$mapping.rpt

cells=$(grep -E '^ +[0-9]+ .*cells$' $out/synth/cells.txt | head -n 1 | awk '{print $1}')
slack=$(grep -m 1 '^worst slack max' $out/place.rpt | awk '{print $4}')
echo "$mapping mapping: $cells cells, placed setup WNS $slack ps at SS, see $out/place_$mapping.rpt"
awk -v s="$slack" 'BEGIN { exit !(s >= 0) }' || { echo "TIMING FAIL"; exit 1; }
echo "TIMING PASS"
