#!/usr/bin/env bash
set -uo pipefail

database=${SCAN_DB:-build/flow/place.odb}
chains=${SCAN_CHAINS:-build/flow/reports/scan_chains.rpt}
out=${SCAN_DIR:-build/checks/scan_shift}
netlist=${SCAN_NETLIST:-$out/pimc.v}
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

python3 scripts/scan_shift/make_bench.py --netlist "$netlist" --chains "$chains" --kit "$kit" --out "$out" \
  || fail "no bench for $netlist"

# the kit's models trip Icarus on edge-sensitive ifnone paths, which only carry timing
iverilog -g2005 -I "$out" -o "$out/scan_shift.vvp" scripts/scan_shift/scan_shift_tb.v \
  tb/cells/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v "$netlist" "$out/cells.v" > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "compilation failed, see $out/compile.log"; }

timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$out/scan_shift.vvp" > "$out/simulation.log" 2>&1
status=$?
grep "^chain\|^bus:\|^ahb:\|^MISMATCH\|^SCAN-SHIFT" "$out/simulation.log" | head -60
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/simulation.log"
grep -q "^SCAN-SHIFT PASS" "$out/simulation.log" || fail "see $out/simulation.log"
echo "PASS scan_shift: every chain of $chains shifts intact in $netlist"
