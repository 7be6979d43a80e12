#!/usr/bin/env bash
# Usage: tests/formal/run.sh <proof> [mutation.patch]
# proofs: fft_front_gate, align_trail
# Exit status 0 when proved, 1 when a counterexample refutes the proof (from
# reset or to the induction step), 2 for anything else: setup, tool error,
# time-out or an undecided proof.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
cd "$root"

error() {
  echo "FORMAL ERROR $proof: $*"
  exit 2
}

proof=${1:-}
case $proof in
  fft_front_gate)
    top=fft_front_gate
    module=fft_engine
    files=(fft_engine.v capture_ctrl.v capture.v fft_transpose.v fft_butterfly.v fft_round.v fft_twiddle.v
      fft_twiddle_rom.v booth_dot2.v booth_pp.v booth_row.v compress_42.v compress_52.v compress_tree.v
      prefix_add.v clock_gate.v)
    pair_options=(--free 'u_front_gate\.' --staged-by front_clk --running running --settling settling
      --counter since_start --reset-done reset_done --input rst=0)
    for register in fft_busy=1 cycle=0 pass=0 branch=0 read_ce=0 write_ce=0 read_select_cap=0 write_select_cap=0 \
        read_select_spec=0 write_select_spec=0; do
      pair_options+=(--start "$register")
    done
    depth=4
    ;;
  align_trail)
    top=align_trail
    module=solver
    files=(solver.v solver_program.v solver_regfile.v f24_align.v f24_lzc.v f24_add.v f24_mul.v f24_rcp.v
      f24_to_int.v booth_mul.v booth_pp.v booth_row.v compress_42.v compress_52.v compress_tree.v prefix_add.v
      clock_gate.v)
    pair_options=(--free '\.operand_align$')
    depth=4
    ;;
  *)
    echo "usage: $0 fft_front_gate|align_trail [mutation.patch]" >&2
    exit 2
    ;;
esac

patch_file=${2:-$here/$proof.patch}
[ -f "$patch_file" ] || error "missing $patch_file"
case_name=$(basename "$patch_file" .patch)
out=${FORMAL_OUT:-$root/build/formal}/$proof
[ "$case_name" = "$proof" ] || out=$out.$case_name
timeout_s=${FORMAL_TIMEOUT:-1800}

for tool in yosys sby yices-smt2 python3 patch; do
  command -v "$tool" > /dev/null || error "$tool not found"
done

rm -rf "$out"
mkdir -p "$out/gate"

# mutated copy, every module renamed so that both copies elaborate together
for file in "${files[@]}"; do
  [ -f "rtl/$file" ] || error "missing rtl/$file"
  cp "rtl/$file" "$out/gate/"
done
patch -s -d "$out/gate" -p1 < "$patch_file" > "$out/patch.log" 2>&1 || error "$patch_file does not apply, see $out/patch.log"
names=$(sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' "$out/gate"/*.v | paste -sd '|')
sed -i -E "s/^( *)(module +)?($names)\b/\1\2\3_gate/" "$out/gate"/*.v
grep -q "^module ${module}_gate\b" "$out/gate/$module.v" || error "gate copy of $module not renamed"

gold_sources=()
gate_sources=()
for file in "${files[@]}"; do
  gold_sources+=("rtl/$file")
  gate_sources+=("$out/gate/$file")
done

# The clock and step counter are read by the Verilog frontend, which has the
# global clock that read_slang lacks.
cat > "$out/miter.ys" <<EOF
read_verilog -formal $here/formal_clock.v
read_slang ${gold_sources[*]} ${gate_sources[*]} tb/cells/ICGx1_ASAP7_75t_L.v $here/$top.sv --top $top --no-implicit-memories
hierarchy -top $top
proc -norom
flatten
memory_map
opt_clean
hierarchy -top $top
select -assert-none t:\$mem* t:\$memrd* t:\$memwr* t:\$meminit*
write_json $out/miter.json
EOF
yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null 2>&1 || error "yosys failed, see $out/miter.log"

python3 "$here/pair_state.py" "$out/miter.json" "$out/paired.json" --top "$top" "${pair_options[@]}" \
  > "$out/pairs.log" 2>&1 || error "$(tail -n 1 "$out/pairs.log")"
cat "$out/pairs.log"

cat > "$out/$top.sby" <<EOF
[options]
mode prove
depth $depth
multiclock on
timeout $timeout_s

[engines]
smtbmc yices

[script]
read_json paired.json
prep -top $top

[files]
$out/paired.json
EOF

start=$SECONDS
sby -f -d "$out/sby" "$out/$top.sby" > "$out/sby.log" 2>&1
code=$?
seconds=$((SECONDS - start))
status=$(sed -n -E 's/.*DONE \(([A-Z]+), rc=.*/\1/p' "$out/sby.log" | tail -n 1)
grep -E "summary: (engine|  failed|counterexample)" "$out/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: /  /'

if [ "$code" -eq 0 ] && [ "$status" = PASS ]; then
  echo "FORMAL PASS $proof ($case_name): induction at depth $depth, $seconds s"
  exit 0
fi
if [ "$status" = FAIL ]; then
  echo "FORMAL FAIL $proof ($case_name): counterexample from reset, $seconds s, see $out/sby"
  exit 1
fi
if grep -q "induction: .*Assert failed" "$out/sby.log" && grep -q "basecase: .*Status: passed" "$out/sby.log"; then
  echo "FORMAL FAIL $proof ($case_name): induction counterexample at depth $depth, $seconds s, see $out/sby"
  exit 1
fi
error "sby ended with ${status:-no status} (rc=$code) after $seconds s, see $out/sby.log"
