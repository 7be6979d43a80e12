#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
out=build/tb
period_ns=0.904224

RUNS=(
  "+test=workload +seed=1"
  "+test=contract +seed=2"
  "+test=rb_edges +seed=3"
  "+test=clear_antenna +seed=4"
  "+test=block_shift +seed=5"
  "+test=overrun +seed=6"
  "+test=status_clear +seed=7"
  "+test=reset_clk +seed=8"
  "+test=reset_hclk +seed=9"
  "+test=reset_both +seed=10"
  "+test=reset_both +seed=11"
  "+test=reset_clk +seed=12"
)

mode=all
read -r -a extra <<< "${BENCH_PLUSARGS:-}"
case "${1:-}" in
  --random) extra+=(+verilator+rand+reset+2) ;;
  --selftest) mode=selftest ;;
  +*) RUNS=("$*") ;;
  "") ;;
  *) echo "usage: $0 [--random | --selftest | +plusargs...]" >&2; exit 2 ;;
esac

fail_setup() {
  echo "run_bench: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}

command -v verilator >/dev/null || fail_setup "verilator not found"
[ -n "${FLOW_HOME:-}" ] || fail_setup "FLOW_HOME is not set"
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$kit_ram" ] || fail_setup "missing $kit_ram"
[ -f rtl/pimc.v ] || fail_setup "missing rtl/pimc.v"
mkdir -p "$out"

# the kit's fakeram ORs each write into the old word; the copy under build/ replaces the word
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit_ram" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$out/fakeram_256x128.v" || fail_setup "fakeram write fix did not apply"

# build
start=$(date +%s)
if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" --top-module pimc_tb --Mdir "$out/obj" -o bench \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Irtl \
    "$out/fakeram_256x128.v" tb/cells/ICGx1_ASAP7_75t_L.v rtl/*.v tb/pimc_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" >&2
  fail_setup "build failed, see $out/build.log"
fi
echo "built in $(( $(date +%s) - start )) s"

# one run: the verdict is the last line before Verilator's own closing lines
verdict() {
  local log=$1 code=$2
  if grep -q 'BENCH FAIL' "$log" || grep -qE '%(Error|Fatal)' "$log" || [ "$code" -ne 0 ]; then
    echo FAIL
  elif [ "$(grep -vE '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ]; then
    echo PASS
  else
    echo FAIL
  fi
}

run_one() {
  local args=$1 name log code begin seconds
  name=$(echo "$args" | sed -E 's/^\+//; s/ \+/,/g; s#/#_#g')
  log=$out/run.$name.log
  begin=$(date +%s.%N)
  timeout 120 "$out/obj/bench" +verilator+seed+1 "${extra[@]}" $args +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$begin" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  result=$(verdict "$log" $code)
  cycles=$(grep -oE '[0-9]+ cycles from edge 0|[0-9]+ edges$' "$log" | grep -oE '^[0-9]+' | tail -1)
  printf '%-32s %s  %8s cycles  %5.1f s\n' "$name" "$result" "${cycles:--}" "$seconds"
  grep -E '^FIGURE ' "$log" | sed 's/^/    /'
  [ "$result" = PASS ] || grep -m 3 -E 'MISMATCH|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  [ "$result" = PASS ]
}

if [ "$mode" = selftest ]; then
  # each corrupted copy of a case must fail its run with the matching report
  bad=$out/bad_cases
  rm -rf "$bad"
  mkdir -p "$bad"
  [ -d tests/cases/contract ] || fail_setup "missing tests/cases/contract"
  for name in output_bit read_value late_end; do
    cp -r tests/cases/contract "$bad/$name"
  done
  python3 - "$bad" > "$bad/patterns" <<'EOF'
import sys
bad = sys.argv[1]


def words(path):
    return open(path).read().rstrip("\n").split("\n")


lines = words(f"{bad}/output_bit/expect.hex")
index = 1 + (len(lines) - 1) // 2
lines[index] = "%016x" % (int(lines[index], 16) ^ 1)
open(f"{bad}/output_bit/expect.hex", "w").write("\n".join(lines) + "\n")
print(f"output_bit expected {lines[index]}")

lines = words(f"{bad}/read_value/stim.hex")
for index, line in enumerate(lines[1:], 1):
    word = int(line, 16)
    mask = word >> 64 & 0xFFFFFFFF
    if word >> 152 & 0xFF == 0x04 and mask:
        word ^= mask & -mask
        lines[index] = "%048x" % word
        break
open(f"{bad}/read_value/stim.hex", "w").write("\n".join(lines) + "\n")
print(f"read_value expected {word & 0xFFFFFFFF:08x} under mask")

lines = words(f"{bad}/late_end/expect.hex")
open(f"{bad}/late_end/expect.hex", "w").write("\n".join(lines + ["8000000000000000"]) + "\n")
print("late_end expect.hex holds more words")
print("missing cannot open")
EOF
  caught=0
  missed=0
  while read -r name pattern; do
    run_one "+test=$name +case_dir=$bad +seed=1" > /dev/null
    log=$out/run.test=$name,case_dir=${bad//\//_},seed=1.log
    if grep -q "BENCH FAIL" "$log" && grep -q "$pattern" "$log"; then
      echo "$name: caught ($pattern)"
      caught=$((caught + 1))
    else
      echo "$name: not reported as '$pattern'"
      missed=$((missed + 1))
    fi
  done < "$bad/patterns"

  # the reset runs end with a case played after one more reset, and must fail when a cleaned output of it is wrong
  reset_bad=$bad/reset_output
  mkdir -p "$reset_bad"
  [ -d tests/cases/after_reset ] && [ -d tests/cases/after_rst_n ] || fail_setup "missing tests/cases/after_reset or after_rst_n"
  cp -r tests/cases/after_reset tests/cases/after_rst_n "$reset_bad"
  python3 - "$reset_bad/after_reset" > "$reset_bad/pattern" <<'EOF'
import sys
case = sys.argv[1]


def words(path):
    return [line for line in open(path).read().split("\n") if line and not line.startswith("//")]


inputs = [int(line, 16) & (1 << 64) - 1 for line in words(f"{case}/stim.hex")
          if int(line, 16) >> 152 & 0xFF == 0x01 and int(line, 16) >> 63 & 1]
lines = open(f"{case}/expect.hex").read().rstrip("\n").split("\n")
changed = [index for index in range(1, len(lines)) if int(lines[index], 16) != inputs[index - 1]]
index = changed[-1]
lines[index] = "%016x" % (int(lines[index], 16) ^ 1)
open(f"{case}/expect.hex", "w").write("\n".join(lines) + "\n")
print(f"expected {lines[index]}")
EOF
  pattern=$(cat "$reset_bad/pattern")
  run_one "+test=reset_both +case_dir=$reset_bad +seed=10" > /dev/null
  log=$out/run.test=reset_both,case_dir=${reset_bad//\//_},seed=10.log
  if [ -n "$pattern" ] && grep -q "BENCH FAIL" "$log" && grep -q "$pattern" "$log"; then
    echo "reset_both after_reset: caught ($pattern)"
    caught=$((caught + 1))
  else
    echo "reset_both after_reset: not reported as '$pattern'"
    missed=$((missed + 1))
  fi
  echo "$caught passed, $missed failed"
  [ "$missed" -eq 0 ]
  exit
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${RUNS[@]}"; do
  if run_one "$args"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
printf 'all runs %.1f s\n' "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
