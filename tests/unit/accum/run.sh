#!/usr/bin/env bash
# Usage: tests/unit/accum/run.sh [broken]
# "broken" runs the bench twice where it must fail: against vectors whose
# forgetting rounds down instead of toward zero, and on a copy of the RTL
# whose products lose their rounding constant.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/accum
out=$root/build/unit/accum
mode=${1:-normal}

rtl_files=(booth_row.v booth_pp.v compress_42.v compress_52.v compress_tree.v prefix_add.v booth_mul.v
           clock_gate.v accum_lane.v accum_update.v cross_accum.v record_port.v)

for tool in verilator python3 sed; do
  command -v $tool > /dev/null || { echo "UNIT FAIL: $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "UNIT FAIL: FLOW_HOME not set"; exit 1; }
fakeram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$fakeram" ] || { echo "UNIT FAIL: $fakeram not found"; exit 1; }

mkdir -p "$out"

# the kit model ORs a write into the old word; the copy here overwrites it,
# and leaves out the timing checks, which Icarus cannot read
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/endspecify/d' \
  "$fakeram" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || { echo "UNIT FAIL: SRAM model not corrected"; exit 1; }

# the committed vectors must be what the generator writes now
python3 "$here/gen_vectors.py" --out "$out/vectors" > "$out/gen.log"
cat "$out/gen.log"
for file in stim.hex expect.hex solves.hex; do
  cmp -s "$out/vectors/$file" "$here/vectors/$file" || { echo "UNIT FAIL: vectors/$file is stale, rerun gen_vectors.py"; exit 1; }
done

build() {
  local name=$1 rtl_dir=$2
  local sources=()
  for file in "${rtl_files[@]}"; do
    sources+=("$rtl_dir/$file")
  done
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module tb_accum --Mdir "$out/$name/obj" -o tb_accum \
"${sources[@]}" "$rtl_dir/sram_256x128.v" "$out/fakeram_256x128.v" "$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$here/tb_accum.sv" \
    > "$out/$name/build.log" 2>&1 || { echo "UNIT FAIL: verilator build, see $out/$name/build.log"; exit 1; }
}

verdict() {
  grep -E '^UNIT (PASS|FAIL)' "$1" | tail -n 1 || true
}

simulate() {
  local name=$1 vectors=$2
  # random start values for every register and the SRAM, so the clear is seen to act
  (cd "$root" && "$out/$name/obj/tb_accum" +vectors="$vectors" +verilator+rand+reset+2 +verilator+seed+7) \
    > "$out/$name/sim.log" 2>&1 || true
}

if [ "$mode" = normal ]; then
  for top in cross_accum record_port; do
    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module $top "${rtl_files[@]/#/$root/rtl/}" \
      "$root/tb/cells/ICGx1_ASAP7_75t_L.v" > "$out/lint_$top.log" 2>&1 \
      || { echo "UNIT FAIL: lint of $top, see $out/lint_$top.log"; exit 1; }
  done
  echo "lint: clean"

  build good "$root/rtl"
  simulate good "$here/vectors"
  grep -B 2 -E '^UNIT (PASS|FAIL)' "$out/good/sim.log" || true
  [ "$(verdict "$out/good/sim.log")" = "UNIT PASS" ] || { echo "UNIT FAIL: see $out/good/sim.log"; exit 1; }

  # icarus, four-state, up to the first write-backs after the presets, so no X
  # from the SRAM or unreset registers reaches a record
  command -v iverilog > /dev/null || { echo "UNIT FAIL: iverilog not found"; exit 1; }
  sources=()
  for file in "${rtl_files[@]}" sram_256x128.v; do
    sources+=("$root/rtl/$file")
  done
  iverilog -g2012 -s tb_accum -o "$out/tb_accum.vvp" "${sources[@]}" "$out/fakeram_256x128.v" \
    "$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$here/tb_accum.sv" > "$out/iverilog.log" 2>&1 \
    || { echo "UNIT FAIL: iverilog build, see $out/iverilog.log"; exit 1; }
  (cd "$root" && vvp -n "$out/tb_accum.vvp" +vectors="$here/vectors" +checks=2) > "$out/icarus.log" 2>&1 || true
  grep -B 1 -E '^UNIT (PASS|FAIL)' "$out/icarus.log" | sed 's/^/icarus: /' || true
  [ "$(verdict "$out/icarus.log")" = "UNIT PASS" ] || { echo "UNIT FAIL: see $out/icarus.log"; exit 1; }
  echo "UNIT PASS"

elif [ "$mode" = broken ]; then
  build good "$root/rtl"
  python3 "$here/gen_vectors.py" --floor --out "$out/vectors_floor" > /dev/null
  simulate good "$out/vectors_floor"
  mv "$out/good/sim.log" "$out/good/sim_floor.log"
  if [[ "$(verdict "$out/good/sim_floor.log")" != "UNIT FAIL"* ]]; then
    echo "UNIT FAIL: the bench passed with forgetting rounded down"
    exit 1
  fi
  echo "forgetting rounded down: $(grep -m 1 -E '^cycle' "$out/good/sim_floor.log" || true)"
  echo "forgetting rounded down: $(verdict "$out/good/sim_floor.log")"

  rm -rf "$out/broken_rtl"
  mkdir -p "$out/broken_rtl"
  cp "$root"/rtl/*.v "$out/broken_rtl/"
  sed -i 's/\.RND(1 << 13)/.RND(0)/' "$out/broken_rtl/accum_lane.v"
  grep -q '\.RND(0)' "$out/broken_rtl/accum_lane.v" || { echo "UNIT FAIL: broken copy not made"; exit 1; }
  build broken "$out/broken_rtl"
  simulate broken "$here/vectors"
  if [[ "$(verdict "$out/broken/sim.log")" != "UNIT FAIL"* ]]; then
    echo "UNIT FAIL: the bench passed with unrounded products"
    exit 1
  fi
  echo "products unrounded: $(grep -m 1 -E '^cycle' "$out/broken/sim.log" || true)"
  echo "products unrounded: $(verdict "$out/broken/sim.log")"
  echo "UNIT PASS: both broken runs failed"

else
  echo "UNIT FAIL: unknown mode $mode"
  exit 1
fi
