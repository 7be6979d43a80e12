#!/usr/bin/env bash
# Usage: tests/unit/fft/run.sh [normal|broken|synth]
# normal: lint, the cases on three and two branches, and a four-state run.
# broken: the bench on a copy of the RTL whose twiddle table has one entry
# off by one LSB; it must end in failure.
# synth: cells by submodule, then placement and repair at the SS corner.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fft
out=$root/build/unit/fft
mode=${1:-normal}
rtl_dir=$root/rtl
cases=(spaced overrun reset)

cd "$root"

case $mode in
  normal) tools=(verilator iverilog vvp python3) ;;
  broken) tools=(verilator python3) ;;
  synth) tools=(yosys openroad) ;;
  *) echo "UNIT FAIL: unknown mode $mode"; exit 1 ;;
esac
for tool in "${tools[@]}"; do
  command -v $tool > /dev/null || { echo "UNIT FAIL: $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" ] \
  || { echo "UNIT FAIL: fakeram_256x128.v not found under FLOW_HOME"; exit 1; }

mkdir -p "$out/$mode"

rtl_files=(fft_engine.v capture_ctrl.v capture.v fft_transpose.v fft_butterfly.v fft_round.v fft_twiddle.v
  fft_twiddle_rom.v booth_dot2.v booth_pp.v booth_row.v compress_42.v compress_52.v compress_tree.v
  prefix_add.v clock_gate.v)

if [ "$mode" = synth ]; then
  sources=()
  for file in "${rtl_files[@]}"; do
    sources+=("$rtl_dir/$file")
  done
  export UNIT_OUT=$out/synth UNIT_RTL="${sources[*]}"
  yosys -q -l "$out/synth/yosys.log" -c "$here/synth.tcl" > /dev/null 2>&1 \
    || { echo "UNIT FAIL: yosys, see $out/synth/yosys.log"; exit 1; }
  awk '/^=== /{unit=$2} /^ +[0-9]+ .*cells$/{split(unit, name, "$"); count[name[1]] += $1; n[name[1]]++}
       END {for (u in count) printf "%-16s %3d %7d\n", u, n[u], count[u]}' "$out/synth/synth_stat.txt" \
    | sort -k3 -n | sed 's/^/cells: /'
  echo "cells: fft_engine flat $(awk '/^=== fft_engine ===/{top=1} top && /^ +[0-9]+ .*cells$/{print $1; exit}' "$out/synth/synth_flat.txt")"
  openroad -no_init -exit "$here/place.tcl" > "$out/synth/place.log" 2>&1 \
    || { echo "UNIT FAIL: openroad, see $out/synth/place.log"; exit 1; }
  grep -A 1 -E '^after repair' "$out/synth/place.log" | grep -E 'worst slack|^after' | paste - - | sed 's/^/timing: /'
  grep -E '^Design area' "$out/synth/place.log" | sed 's/^/timing: /'
  slack=$(grep -A 1 '^after repair_timing' "$out/synth/place.log" | awk '/worst slack/ {print $4}')
  [ -n "$slack" ] || { echo "UNIT FAIL: no slack in $out/synth/place.log"; exit 1; }
  awk -v s="$slack" 'BEGIN {exit !(s >= 0)}' || { echo "UNIT FAIL: setup slack $slack ps"; exit 1; }
  echo "UNIT PASS"
  exit 0
fi

# the committed cases and twiddle table must be what their generators write
python3 "$here/gen_vectors.py" --output "$out/cases" > "$out/gen_vectors.log" \
  || { echo "UNIT FAIL: gen_vectors.py, see $out/gen_vectors.log"; exit 1; }
diff -rq "$out/cases" "$here/cases" > /dev/null \
  || { echo "UNIT FAIL: tests/unit/fft/cases differ from what gen_vectors.py writes"; exit 1; }
python3 scripts/gen_twiddle.py --check \
  || { echo "UNIT FAIL: rtl/fft_twiddle_rom.v differs from what gen_twiddle.py writes"; exit 1; }

# the kit model ORs a write into the old word; the macro replaces it
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" \
  || { echo "UNIT FAIL: sram model write not corrected"; exit 1; }

if [ "$mode" = broken ]; then
  rtl_dir=$out/broken/rtl
  rm -rf "$rtl_dir"
  mkdir -p "$rtl_dir"
  cp "$root"/rtl/*.v "$rtl_dir"/
  sed -i "s/8'd37: begin cos_value = 15'd\([0-9]*\);/8'd37: begin cos_value = 15'd\1 + 15'd1;/" "$rtl_dir/fft_twiddle_rom.v"
  grep -q "8'd37: begin cos_value = 15'd[0-9]* + 15'd1;" "$rtl_dir/fft_twiddle_rom.v" \
    || { echo "UNIT FAIL: broken copy not made"; exit 1; }
fi

sources=()
for file in "${rtl_files[@]}" sram_256x128.v; do
  sources+=("$rtl_dir/$file")
done
icg=$root/tb/cells/ICGx1_ASAP7_75t_L.v

# lint, the dropped low product bits and carries aside
if [ "$mode" = normal ]; then
  for branches in 3 2; do
    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-VARHIDDEN --top-module fft_engine -GNUM_BRANCHES=$branches \
      "${sources[@]:0:${#rtl_files[@]}}" "$icg" > "$out/lint_$branches.log" 2>&1 \
      || { echo "UNIT FAIL: lint with $branches branches, see $out/lint_$branches.log"; exit 1; }
  done
  echo "lint: clean with 3 and 2 branches"
fi

check_log() {
  if [ "$(grep -E '^UNIT (PASS|FAIL)' "$1" | tail -n 1)" != "UNIT PASS" ] || grep -q '^UNIT FAIL' "$1"; then
    echo "$2: FAIL, see $1"
    status=1
  else
    echo "$2: $(grep -E '^[0-9]+ cycles' "$1")"
    echo "$2: $(grep -E '^largest' "$1")"
  fi
}

status=0
branch_counts=(3 2)
[ "$mode" = broken ] && branch_counts=(3)
for branches in "${branch_counts[@]}"; do
  obj=$out/$mode/obj_$branches
  rm -rf "$obj"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module tb_fft -GBRANCHES=$branches --Mdir "$obj" -o tb_fft \
    "${sources[@]}" "$icg" "$out/fakeram_256x128.v" "$here/tb_fft.v" > "$out/$mode/build_$branches.log" 2>&1 \
    || { echo "UNIT FAIL: verilator build, see $out/$mode/build_$branches.log"; exit 1; }
  seed=1
  for name in "${cases[@]}"; do
    log=$out/$mode/${name}_$branches.log
    timeout 600 "$obj/tb_fft" +case="$here/cases/$name" +verilator+rand+reset+2 +verilator+seed+$seed \
      > "$log" 2>&1 || true
    seed=$((seed + 1))
    check_log "$log" "$name, $branches branches"
  done
done

# icarus, four-state, on the case with a reset in the middle of a transform
if [ "$mode" = normal ]; then
  sed '/^ *specify/,/endspecify/d' "$out/fakeram_256x128.v" > "$out/$mode/fakeram_256x128_icarus.v"
  iverilog -g2012 -s tb_fft -o "$out/$mode/tb_fft.vvp" "${sources[@]}" "$icg" \
    "$out/$mode/fakeram_256x128_icarus.v" "$here/tb_fft.v" > "$out/$mode/iverilog.log" 2>&1 \
    || { echo "UNIT FAIL: iverilog build, see $out/$mode/iverilog.log"; exit 1; }
  timeout 1200 vvp -n "$out/$mode/tb_fft.vvp" +case="$here/cases/reset" > "$out/$mode/icarus_reset.log" 2>&1 || true
  check_log "$out/$mode/icarus_reset.log" "icarus reset, 3 branches"
fi

if [ $status -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
