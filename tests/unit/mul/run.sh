#!/usr/bin/env bash
# Usage: tests/unit/mul/run.sh [broken]
# With "broken" the benches run on copies of the RTL and cell model with one
# fault each (a Booth row of inverted sign, a latch-free clock gate, a one-flop
# reset release, a one-flop synchronizer). That run passes only when every
# bench reports a failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir=$root/tests/unit/mul
out=$root/build/unit/mul
mode=${1:-normal}
rtl_dir=$root/rtl
icg_model=$root/tb/cells/ICGx1_ASAP7_75t_L.v
sram_model=$root/tb/models/fakeram_256x128.v

for tool in verilator iverilog vvp yosys; do
  command -v $tool > /dev/null || { echo "UNIT FAIL: $tool not found"; exit 1; }
done
for file in "$icg_model" "$sram_model"; do
  [ -f "$file" ] || { echo "UNIT FAIL: $file not found"; exit 1; }
done

# faulty copies, each edit checked so that no demonstration passes by accident
break_file() {
  sed -i "$2" "$1"
  grep -q "$3" "$1" || { echo "UNIT FAIL: could not break $1"; exit 1; }
}

case $mode in
  normal)
    ;;
  broken)
    rtl_dir=$out/broken/rtl
    rm -rf "$out/broken"
    mkdir -p "$rtl_dir"
    cp "$root"/rtl/*.v "$icg_model" "$rtl_dir"/
    icg_model=$rtl_dir/ICGx1_ASAP7_75t_L.v
    break_file "$rtl_dir/booth_pp.v" 's/\.NEGATE(NEGATE)/.NEGATE(i == 1 ? 1 - NEGATE : NEGATE)/' 'i == 1 ? 1 - NEGATE'
    break_file "$icg_model" 's/CLK & enable_latch/CLK \& (ENA | SE)/' 'CLK & (ENA | SE)'
    break_file "$rtl_dir/reset_sync.v" 's/sync_out  <= sync_meta/sync_out  <= 1'"'"'b1/' "sync_out  <= 1'b1"
    break_file "$rtl_dir/sync_2ff.v" 's/sync_out  <= sync_meta/sync_out  <= d/' 'sync_out  <= d'
    ;;
  *)
    echo "UNIT FAIL: unknown mode $mode"
    exit 1
    ;;
esac

mul_sources=()
for file in booth_row.v booth_pp.v compress_42.v compress_52.v compress_tree.v prefix_add.v booth_mul.v booth_dot2.v; do
  mul_sources+=("$rtl_dir/$file")
done
mul_bench=()
for file in mul_check.v dot2_check.v add_check.v tree_check.v compress_check.v tb_mul.v; do
  mul_bench+=("$bench_dir/$file")
done
wrapper_sources=("$rtl_dir/sync_2ff.v" "$rtl_dir/reset_sync.v" "$rtl_dir/clock_gate.v" "$rtl_dir/sram_256x128.v"
                 "$icg_model" "$sram_model")
wrapper_bench=("$bench_dir/tb_wrappers.v")

# a run's verdict is its last UNIT line, and there must be one
verdict() {
  grep '^UNIT ' "$1" | tail -n 1 || true
}

failures=0
passes=0

# run_bench NAME SIMULATOR TOP PLUSARGS FILES...
run_bench() {
  local name=$1 simulator=$2 top=$3 plusargs=$4
  shift 4
  local dir=$out/$mode/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      --Mdir "$dir/obj" -o "$top" "$@" > "$dir/build.log" 2>&1 \
      || { echo "UNIT FAIL: $name, build, see $dir/build.log"; exit 1; }
    "$dir/obj/$top" $plusargs > "$dir/sim.log" 2>&1 || true
  else
    iverilog -g2005 -s "$top" -o "$dir/$top.vvp" "$@" > "$dir/build.log" 2>&1 \
      || { echo "UNIT FAIL: $name, build, see $dir/build.log"; exit 1; }
    vvp -n "$dir/$top.vvp" $plusargs > "$dir/sim.log" 2>&1 || true
  fi
  local result
  result=$(verdict "$dir/sim.log")
  if [ "$result" = "UNIT PASS" ]; then
    passes=$((passes + 1))
    echo "$name: $(grep -B 1 '^UNIT PASS' "$dir/sim.log" | head -n 1)"
  else
    failures=$((failures + 1))
    echo "$name: ${result:-no verdict}, see $dir/sim.log"
  fi
}

# lint, the dropped carries out of the top column aside
if [ "$mode" = normal ]; then
  mkdir -p "$out"
  {
    for top in booth_mul booth_dot2; do
      verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module $top "${mul_sources[@]}"
    done
    verilator --lint-only -Wall --top-module sync_2ff "$rtl_dir/sync_2ff.v"
    verilator --lint-only -Wall --top-module reset_sync "$rtl_dir/reset_sync.v"
    verilator --lint-only -Wall --top-module clock_gate "$rtl_dir/clock_gate.v" "$icg_model"
  } > "$out/lint.log" 2>&1 || { echo "UNIT FAIL: lint, see $out/lint.log"; exit 1; }
  echo "lint: clean"
fi

run_bench mul_verilator verilator tb_mul "" "${mul_sources[@]}" "${mul_bench[@]}"
run_bench wrappers_verilator verilator tb_wrappers "" "${wrapper_sources[@]}" "${wrapper_bench[@]}"

if [ "$mode" = broken ]; then
  if [ $passes -ne 0 ]; then
    echo "UNIT FAIL: a bench passed on faulty RTL"
    exit 1
  fi
  echo "UNIT PASS: every bench failed on faulty RTL"
  exit 0
fi

# icarus, a short multiplier run, to show that it reads the same sources
run_bench mul_icarus icarus tb_mul "+vectors=300" "${mul_sources[@]}" "${mul_bench[@]}"
run_bench wrappers_icarus icarus tb_wrappers "" "${wrapper_sources[@]}" "${wrapper_bench[@]}"

# yosys, generic synthesis of the 18 x 16 dot product
yosys -q -l "$out/yosys_dot2.log" \
  -p "read_slang -G AW=18 -G BW=16 --top booth_dot2 ${mul_sources[*]}; synth -top booth_dot2; tee -o $out/yosys_dot2_stat.txt stat" \
  > /dev/null 2>&1 || { echo "UNIT FAIL: yosys, see $out/yosys_dot2.log"; exit 1; }
# yosys, the wrappers against the kit's Liberty views of the macro and the clock gate
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for top in sram_256x128 clock_gate sync_2ff reset_sync; do
  files=$rtl_dir/$top.v
  [ $top = sram_256x128 ] && files="$files $rtl_dir/clock_gate.v"
  yosys -q -l "$out/yosys_$top.log" \
    -p "read_liberty -lib $lib_dir/fakeram_256x128.lib; read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; read_slang --top $top $files; hierarchy -check -top $top; synth -top $top" \
    > /dev/null 2>&1 || { echo "UNIT FAIL: yosys $top, see $out/yosys_$top.log"; exit 1; }
done
echo "yosys wrappers: read and synthesized"

cells=$(grep -m 1 -E '^ +[0-9]+ +cells$' "$out/yosys_dot2_stat.txt" | awk '{print $1}')
[ -n "$cells" ] || { echo "UNIT FAIL: no cell count in $out/yosys_dot2_stat.txt"; exit 1; }
echo "yosys booth_dot2 18 x 16: $cells generic cells"

if [ $failures -ne 0 ]; then
  echo "UNIT FAIL: $failures runs failed"
  exit 1
fi
echo "UNIT PASS"
