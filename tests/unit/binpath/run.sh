#!/usr/bin/env bash
# Usage: tests/unit/binpath/run.sh [broken|top]
# With "broken" the bin path bench runs on vectors whose reference drops the
# rounding constant of the subtract products, and the register bench on a copy
# of config_cdc that loses a CLEAR landing in the cycle the pending one is
# taken. That run passes only when both benches report a failure.
# With "top" the whole design is elaborated with yosys.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir=$root/tests/unit/binpath
out=$root/build/unit/binpath
mode=${1:-normal}
rtl_dir=$root/rtl
icg_model=$root/tb/cells/ICGx1_ASAP7_75t_L.v
sram_model=$root/tb/models/fakeram_256x128.v
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
seq_lib=$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
sram_lib=$lib_dir/fakeram_256x128.lib

for tool in verilator iverilog vvp yosys python3; do
  command -v $tool > /dev/null || { echo "UNIT FAIL: $tool not found"; exit 1; }
done
for file in "$icg_model" "$sram_model" "$seq_lib" "$sram_lib"; do
  [ -f "$file" ] || { echo "UNIT FAIL: $file not found"; exit 1; }
done

path_rtl=(bin_path.v subtract.v booth_dot2.v booth_pp.v booth_row.v compress_42.v compress_52.v
          compress_tree.v prefix_add.v clock_gate.v sram_256x128.v)
regs_rtl=(ahb_regs.v config_cdc.v status_cdc.v status_counts.v reset_sync.v sync_2ff.v)

mkdir -p "$out"

sources() {
  local dir=$1
  shift
  for file in "$@"; do
    echo "$dir/$file"
  done
}

check_log() {
  if [ "$(tail -n 1 "$1")" != "UNIT PASS" ]; then
    echo "UNIT FAIL: $2, see $1"
    exit 1
  fi
  echo "$2: $(tail -n 2 "$1" | head -n 1)"
}

expect_failure() {
  if [ "$(tail -n 1 "$1")" != "UNIT FAIL" ]; then
    echo "UNIT FAIL: $2 did not fail, see $1"
    exit 1
  fi
  echo "$2: failed as it must ($(grep -m 1 -E 'differs|is .*, expected' "$1" || true))"
}

build_path_bench() {
  local dir=$1 branches=$2
  shift 2
  rm -rf "$dir/obj"
  mkdir -p "$dir"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GNUM_BRANCHES=$branches \
    --top-module tb_bin_path --Mdir "$dir/obj" -o tb_bin_path \
    "$bench_dir/tb_bin_path.v" "$sram_model" "$icg_model" "$@" > "$dir/build.log" 2>&1 \
    || { echo "UNIT FAIL: verilator build, see $dir/build.log"; exit 1; }
}

generate() {
  (cd "$bench_dir" && python3 gen_vectors.py "$@") > /dev/null \
    || { echo "UNIT FAIL: vector generator"; exit 1; }
}

# deliberately wrong inputs
if [ "$mode" = broken ]; then
  rm -rf "$out/broken"
  mkdir -p "$out/broken/rtl"
  generate "$out/broken/vectors" --branches 3 --seed 1 --wrong
  build_path_bench "$out/broken" 3 $(sources "$rtl_dir" "${path_rtl[@]}")
  "$out/broken/obj/tb_bin_path" +vectors="$out/broken/vectors" > "$out/broken/path.log" 2>&1 || true
  grep -v '^- ' "$out/broken/path.log" > "$out/broken/path_tail.log" || true
  expect_failure "$out/broken/path_tail.log" "bin path bench, wrong rounding"

  cp "$rtl_dir"/*.v "$out/broken/rtl/"
  sed -i 's/~(clear_taken \& ~clear_arrived)/~clear_taken/' "$out/broken/rtl/config_cdc.v"
  if grep -q 'clear_arrived)' "$out/broken/rtl/config_cdc.v"; then
    echo "UNIT FAIL: could not break config_cdc.v"
    exit 1
  fi
  iverilog -g2005 -s tb_regs -o "$out/broken/tb_regs.vvp" "$bench_dir/tb_regs.v" \
    $(sources "$out/broken/rtl" "${regs_rtl[@]}") > "$out/broken/regs_build.log" 2>&1 \
    || { echo "UNIT FAIL: iverilog build, see $out/broken/regs_build.log"; exit 1; }
  vvp -n "$out/broken/tb_regs.vvp" > "$out/broken/regs.log" 2>&1 || true
  grep -v ': \$finish called' "$out/broken/regs.log" > "$out/broken/regs_tail.log" || true
  expect_failure "$out/broken/regs_tail.log" "register bench, lost CLEAR"
  echo "UNIT PASS"
  exit 0
fi

# whole design
if [ "$mode" = top ]; then
  yosys -l "$out/top.log" -p "read_liberty -lib $seq_lib; read_liberty -lib $sram_lib; read_slang --top pimc $rtl_dir/*.v; hierarchy -check -top pimc; proc; tee -o $out/top_stat.txt stat" > /dev/null \
    || { echo "UNIT FAIL: pimc elaboration, see $out/top.log"; exit 1; }
  echo "pimc: $(grep -c -E "^Warning:|: warning:" "$out/top.log") warnings, $(grep -m 1 -E '^ +[0-9]+ +cells$' "$out/top_stat.txt" | tr -s ' ')"
  echo "UNIT PASS"
  exit 0
fi

if [ "$mode" != normal ]; then
  echo "UNIT FAIL: unknown mode $mode"
  exit 1
fi

# committed vectors must match their generator
for branches in 3 2; do
  soak=$([ $branches = 3 ] && echo 4000 || echo 500)
  generate "$out/vectors_nb$branches" --branches $branches --seed $branches --soak $soak
  diff -q -r "$bench_dir/vectors_nb$branches" "$out/vectors_nb$branches" > /dev/null \
    || { echo "UNIT FAIL: tests/unit/binpath/vectors_nb$branches differ from gen_vectors.py"; exit 1; }
  echo "vectors_nb$branches: $(grep -E '^(cleaned|fetch_one|fetch_two|close|stale|clears|model_subtract) ' "$out/vectors_nb$branches/summary.txt" | tr '\n' ' ')"
done

# lint
: > "$out/lint.log"
for branches in 3 2; do
  verilator --lint-only -Wall -GNUM_BRANCHES=$branches --top-module bin_path "$bench_dir/lint.vlt" \
    $(sources "$rtl_dir" "${path_rtl[@]}") "$icg_model" >> "$out/lint.log" 2>&1 \
    || { echo "UNIT FAIL: lint of bin_path, see $out/lint.log"; exit 1; }
done
for top in ahb_regs config_cdc status_cdc status_counts; do
  verilator --lint-only -Wall --top-module $top "$bench_dir/lint.vlt" $(sources "$rtl_dir" "${regs_rtl[@]}") \
    >> "$out/lint.log" 2>&1 || { echo "UNIT FAIL: lint of $top, see $out/lint.log"; exit 1; }
done
echo "lint: clean"

# verilator
for branches in 3 2; do
  build_path_bench "$out/nb$branches" $branches $(sources "$rtl_dir" "${path_rtl[@]}")
  "$out/nb$branches/obj/tb_bin_path" +vectors="$bench_dir/vectors_nb$branches" > "$out/nb$branches/sim.log" 2>&1 || true
  grep -v '^- ' "$out/nb$branches/sim.log" > "$out/nb$branches/result.log" || true
  check_log "$out/nb$branches/result.log" "verilator bin path, $branches branches"
done

rm -rf "$out/regs"
mkdir -p "$out/regs"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_regs \
  --Mdir "$out/regs/obj" -o tb_regs "$bench_dir/tb_regs.v" $(sources "$rtl_dir" "${regs_rtl[@]}") \
  > "$out/regs/build.log" 2>&1 || { echo "UNIT FAIL: verilator build, see $out/regs/build.log"; exit 1; }
"$out/regs/obj/tb_regs" > "$out/regs/sim.log" 2>&1 || true
grep -v '^- ' "$out/regs/sim.log" > "$out/regs/result.log" || true
check_log "$out/regs/result.log" "verilator registers"

# icarus, four-state
iverilog -g2005 -s tb_bin_path -o "$out/tb_bin_path.vvp" "$bench_dir/tb_bin_path.v" "$sram_model" "$icg_model" \
  $(sources "$rtl_dir" "${path_rtl[@]}") > "$out/iverilog_path.log" 2>&1 \
  || { echo "UNIT FAIL: iverilog build, see $out/iverilog_path.log"; exit 1; }
vvp -n "$out/tb_bin_path.vvp" +vectors="$bench_dir/vectors_nb3" > "$out/icarus_path.log" 2>&1 || true
grep -v -E ': \$finish called|^WARNING: .*readmemh' "$out/icarus_path.log" > "$out/icarus_path_result.log" || true
check_log "$out/icarus_path_result.log" "icarus bin path"

iverilog -g2005 -s tb_regs -o "$out/tb_regs.vvp" "$bench_dir/tb_regs.v" $(sources "$rtl_dir" "${regs_rtl[@]}") \
  > "$out/iverilog_regs.log" 2>&1 || { echo "UNIT FAIL: iverilog build, see $out/iverilog_regs.log"; exit 1; }
vvp -n "$out/tb_regs.vvp" > "$out/icarus_regs.log" 2>&1 || true
grep -v ': \$finish called' "$out/icarus_regs.log" > "$out/icarus_regs_result.log" || true
check_log "$out/icarus_regs_result.log" "icarus registers"

# yosys, generic synthesis
path_list=$(sources "$rtl_dir" "${path_rtl[@]}" | tr '\n' ' ')
regs_list=$(sources "$rtl_dir" "${regs_rtl[@]}" | tr '\n' ' ')
yosys -q -l "$out/yosys_path.log" -p "read_liberty -lib $seq_lib; read_slang --top bin_path $path_list; hierarchy -check -top bin_path; synth -top bin_path -flatten; tee -o $out/yosys_path_stat.txt stat" > /dev/null \
  || { echo "UNIT FAIL: yosys bin_path, see $out/yosys_path.log"; exit 1; }
echo "yosys bin_path: $(grep -m 1 -E '^ +[0-9]+ +cells$' "$out/yosys_path_stat.txt" | tr -s ' ')"
for top in ahb_regs config_cdc status_cdc status_counts; do
  yosys -q -l "$out/yosys_$top.log" -p "read_slang --top $top $regs_list; hierarchy -check -top $top; synth -top $top -flatten; tee -o $out/yosys_${top}_stat.txt stat" > /dev/null \
    || { echo "UNIT FAIL: yosys $top, see $out/yosys_$top.log"; exit 1; }
  echo "yosys $top: $(grep -m 1 -E '^ +[0-9]+ +cells$' "$out/yosys_${top}_stat.txt" | tr -s ' ')"
done
echo "UNIT PASS"
