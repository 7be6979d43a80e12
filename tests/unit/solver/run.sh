#!/usr/bin/env bash
# Usage: tests/unit/solver/run.sh [normal|broken-mul|broken-add|broken-rcp|broken-carry]
# The broken modes run the benches on a copy of the RTL with one wrong
# rounding and must end in failure: ties rounded up in the multiplier or in
# the adder (which also converts the record), the reciprocal rounded without
# its remainder, or the adder's mantissa carry dropped.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/solver
out=$root/build/unit/solver
mode=${1:-normal}
rtl_dir=$root/rtl

for tool in verilator iverilog python3; do
  command -v $tool > /dev/null || { echo "UNIT FAIL: $tool not found"; exit 1; }
done
fakeram=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$fakeram" ] || { echo "UNIT FAIL: $fakeram not found"; exit 1; }

mkdir -p "$out"

# the kit model ORs each write into the old word; the bench needs plain writes
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$fakeram" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || { echo "UNIT FAIL: fakeram model not patched"; exit 1; }

rtl_files=(booth_row.v booth_pp.v compress_42.v compress_52.v compress_tree.v prefix_add.v booth_mul.v
           clock_gate.v sram_256x128.v f24_lzc.v f24_align.v f24_mul.v f24_add.v f24_rcp.v f24_to_int.v
           solver_regfile.v solver_program.v solver.v)

if [ "$mode" = normal ]; then
  # the program and the vectors must match their generators
  python3 "$here/gen_program.py" --check-only --out "$root/rtl/solver_program.v"
  for branches in 3 2; do
    python3 "$here/gen_vectors.py" --branches $branches --out "$out/vectors_$branches.hex" > /dev/null
    cmp -s "$out/vectors_$branches.hex" "$here/vectors_$branches.hex" \
      || { echo "UNIT FAIL: tests/unit/solver/vectors_$branches.hex differs from its generator"; exit 1; }
    python3 "$here/gen_rewrite.py" --branches $branches --out "$out/rewrite_$branches.hex" > /dev/null
    cmp -s "$out/rewrite_$branches.hex" "$here/rewrite_$branches.hex" \
      || { echo "UNIT FAIL: tests/unit/solver/rewrite_$branches.hex differs from its generator"; exit 1; }
  done
  python3 "$here/gen_ops.py" --out "$out/ops.hex" > /dev/null
  cmp -s "$out/ops.hex" "$here/ops.hex" || { echo "UNIT FAIL: tests/unit/solver/ops.hex differs from its generator"; exit 1; }
elif [[ "$mode" = broken-* ]]; then
  rtl_dir=$out/$mode/rtl
  rm -rf "$out/$mode"
  mkdir -p "$rtl_dir"
  cp "$root"/rtl/*.v "$rtl_dir"/
  case $mode in
    broken-mul) file=f24_mul.v; edit='s/round_bit & (sticky | truncated\[0\])/round_bit/' ;;
    broken-add) file=f24_add.v; edit='s/normal\[3\] & (sticky | truncated\[0\])/normal[3]/' ;;
    broken-rcp) file=f24_rcp.v; edit='s/quotient\[0\] & (sticky | quotient\[1\])/quotient[0] \& quotient[1]/' ;;
    broken-carry) file=f24_add.v; edit="s/carry_out = (lead_2\[4:2\] == 3'd0) & ones_2\[lead_2\[1:0\]\]/carry_out = 1'b0/" ;;
    *) echo "UNIT FAIL: unknown mode $mode"; exit 1 ;;
  esac
  sed -i "$edit" "$rtl_dir/$file"
  if cmp -s "$rtl_dir/$file" "$root/rtl/$file"; then
    echo "UNIT FAIL: broken copy not made"
    exit 1
  fi
else
  echo "UNIT FAIL: unknown mode $mode"
  exit 1
fi

sources=()
for file in "${rtl_files[@]}"; do
  sources+=("$rtl_dir/$file")
done
sources+=("$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$out/fakeram_256x128.v" "$here/tb_solver.v")

if [ "$mode" = normal ]; then
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module solver "${sources[@]:0:${#rtl_files[@]}}" \
    "$root/tb/cells/ICGx1_ASAP7_75t_L.v" > "$out/lint.log" 2>&1 \
    || { echo "UNIT FAIL: lint, see $out/lint.log"; exit 1; }
  echo "lint: clean"
fi

status=0

# operation-level bench of the float24 units
obj=$out/$mode/obj_ops
rm -rf "$obj"
mkdir -p "$obj"
op_sources=()
for file in prefix_add.v booth_row.v booth_pp.v compress_42.v compress_52.v compress_tree.v booth_mul.v \
            f24_lzc.v f24_align.v f24_mul.v f24_add.v f24_rcp.v f24_to_int.v; do
  op_sources+=("$rtl_dir/$file")
done
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_f24 --Mdir "$obj" -o tb_f24 \
  "${op_sources[@]}" "$here/tb_f24.v" > "$out/$mode/build_ops.log" 2>&1 \
  || { echo "UNIT FAIL: verilator build, see $out/$mode/build_ops.log"; exit 1; }
log=$out/$mode/sim_ops.log
timeout 300 "$obj/tb_f24" +vectors="$here/ops.hex" > "$log" 2>&1 || true
if [ "$(grep -E '^UNIT (PASS|FAIL)$' "$log" | tail -n 1)" = "UNIT PASS" ] && ! grep -q '^ERROR' "$log"; then
  echo "verilator, operations: $(grep '^checked' "$log")"
else
  echo "verilator, operations: failed, see $log"
  status=1
fi

for branches in 3 2; do
  obj=$out/$mode/obj_$branches
  rm -rf "$obj"
  mkdir -p "$obj"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module tb_solver -GNUM_BRANCHES=$branches --Mdir "$obj" -o tb_solver "${sources[@]}" \
    > "$out/$mode/build_$branches.log" 2>&1 \
    || { echo "UNIT FAIL: verilator build, see $out/$mode/build_$branches.log"; exit 1; }
  log=$out/$mode/sim_$branches.log
  timeout 600 "$obj/tb_solver" +vectors="$here/vectors_$branches.hex" +verilator+seed+$branches \
    +verilator+rand+reset+2 > "$log" 2>&1 || true
  if [ "$(grep -E '^UNIT (PASS|FAIL)$' "$log" | tail -n 1)" = "UNIT PASS" ] && ! grep -q '^ERROR' "$log"; then
    echo "verilator, $branches branches: $(grep -c '^round' "$log") rounds, $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "verilator, $branches branches: failed, see $log"
    status=1
  fi

  # a second write-back of the RB during the solve's record reads
  if [ "$mode" = normal ]; then
    log=$out/$mode/rewrite_$branches.log
    timeout 300 "$obj/tb_solver" +rewrite="$here/rewrite_$branches.hex" +verilator+seed+$branches \
      +verilator+rand+reset+2 > "$log" 2>&1 || true
    if [ "$(grep -E '^UNIT (PASS|FAIL)$' "$log" | tail -n 1)" = "UNIT PASS" ] && ! grep -q '^ERROR' "$log"; then
      echo "verilator, $branches branches, write-back during the record reads: $(grep 'cases, ' "$log")"
    else
      echo "verilator, $branches branches, write-back during the record reads: failed, see $log"
      status=1
    fi
  fi
done

if [ "$mode" != normal ]; then
  if [ $status -ne 0 ]; then
    echo "$mode: caught"
    exit 0
  fi
  echo "UNIT FAIL: $mode passed"
  exit 1
fi
[ $status -eq 0 ] || { echo "UNIT FAIL"; exit 1; }
echo "UNIT PASS"
