#!/usr/bin/env bash
set -uo pipefail

database=${SCAN_DB:-build/flow/place.odb}
chains=${SCAN_CHAINS:-build/flow/reports/scan_chains.rpt}
out=${SCAN_DIR:-build/checks/scan_shift}
netlist=${SCAN_NETLIST:-$out/pimc.v}
case_dir=${SCAN_CASE:-tests/cases/after_reset}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# netlist of the stitched database, unless one is given
if [ -z "${SCAN_NETLIST:-}" ]; then
  [ -f "$database" ] || fail "no database $database"
  SCAN_DB=$database SCAN_NETLIST=$netlist openroad -no_init -exit scripts/scan_shift/write_netlist.tcl \
    > "$out/write_netlist.log" 2>&1 || fail "write_verilog failed, see $out/write_netlist.log"
fi

for file in stim.hex expect.hex; do
  [ -f "$case_dir/$file" ] || fail "no $case_dir/$file"
done

python3 scripts/scan_shift/make_bench.py --netlist "$netlist" --chains "$chains" --kit "$kit" --out "$out" \
  || fail "no bench for $netlist"

iverilog -g2005 -I "$out" -o "$out/scan_shift.vvp" scripts/scan_shift/scan_shift_tb.v \
  tb/cells/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v "$netlist" "$out/cells.v" > "$out/compile.log" 2>&1 \
  || { head -20 "$out/compile.log"; fail "compilation failed, see $out/compile.log"; }

# the symbol after the resets plays a case of the model, sized here so that the bench reads exactly its words
stim_words=$(grep -cv '^//' "$case_dir/stim.hex")
expect_words=$(grep -cv '^//' "$case_dir/expect.hex")
timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$out/scan_shift.vvp" +stim="$case_dir/stim.hex" +stim_words="$stim_words" \
  +expect="$case_dir/expect.hex" +expect_words="$expect_words" > "$out/simulation.log" 2>&1
status=$?
grep "^chain\|^bus:\|^ahb:\|^symbol:\|^MISMATCH\|^SCAN-SHIFT" "$out/simulation.log" | head -60
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/simulation.log"
grep -q "^SCAN-SHIFT PASS" "$out/simulation.log" || fail "see $out/simulation.log"
echo "PASS scan_shift: every chain of $chains shifts intact in $netlist, and a symbol after the resets matches $case_dir"
