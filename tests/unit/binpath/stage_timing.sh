#!/usr/bin/env bash
# Usage: tests/unit/binpath/stage_timing.sh [limit_ps]
# Maps bin_path (three branches) to the LVT cells at the slow corner and fails
# when the logic of a bin path stage is slower than limit_ps (default 600).
# Logic is the arrival at the endpoint less the launch (clock to output, or
# the input delay), since the mapping leaves high-fanout flops unbuffered. The
# two stages inside booth_dot2 are printed but judged by the multiplier's own
# script. No wires are extracted, so this is an early estimate.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/binpath/timing
limit=${1:-600}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in yosys sta python3; do
  command -v $tool > /dev/null || { echo "TIMING FAIL: $tool not found"; exit 1; }
done

libs=()
for lib in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
           SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
  [ -f "$lib_dir/asap7sc7p5t_$lib" ] || { echo "TIMING FAIL: $lib_dir/asap7sc7p5t_$lib not found"; exit 1; }
  libs+=("$lib_dir/asap7sc7p5t_$lib")
done
seq_lib=${libs[4]}
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use DFFHQx4*"
liberty_args=""
for lib in "${libs[@]}"; do
  liberty_args+=" -liberty $lib"
done

rm -rf "$out"
mkdir -p "$out"
cd "$root/rtl"

# the stock abc script turns prefix adders into ripple chains, so map with map -D and size
cat > "$out/synth.ys" <<SCRIPT
read_liberty -lib $seq_lib
read_slang --top bin_path bin_path.v subtract.v booth_dot2.v booth_pp.v booth_row.v compress_42.v compress_52.v compress_tree.v prefix_add.v clock_gate.v
hierarchy -top bin_path
flatten
synth -top bin_path -run :fine
opt -fast -full
techmap
opt -fast
opt_clean -purge
splitnets -driver
rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $seq_lib $dont_use
opt -fast
abc $liberty_args $dont_use -script +strash;dch;map,-D,500;topo;buffer,-N,8,-p;upsize,-D,500;dnsize,-D,500
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/stat.txt stat $liberty_args
write_verilog -noattr $out/bin_path.v
SCRIPT
yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null || { echo "TIMING FAIL: yosys, see $out/synth.log"; exit 1; }

# ports: pins at 452 ps, SRAM read data 218 ps after the clock, unit registers 60 ps,
# and the SRAM address outputs keep 250 ps for the steering mux and the SRAM setup
cat > "$out/sta.tcl" <<SCRIPT
foreach lib {${libs[*]}} {
  read_liberty \$lib
}
read_verilog $out/bin_path.v
link_design bin_path
create_clock -name clk -period 904.224 [get_ports clk]
set_clock_uncertainty 27 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay 60 -clock clk \$inputs
set_input_delay 452 -clock clk [get_ports ul_in*]
set_input_delay 218 -clock clk [get_ports {spec_rdata* rec_rdata*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \$inputs
set_case_analysis 0 [get_ports scan_en]
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 452 -clock clk [get_ports ul_out*]
set_output_delay 250 -clock clk [get_ports {spec_rd_en spec_rd_addr* fetch_en fetch_addr*}]
set_load 4 [all_outputs]
set products [get_cells -hierarchical *u_subtract*dot_*_reg]
set sums [get_cells -hierarchical *u_subtract*csa_*]
set stage0 [get_cells -hierarchical g_stage?0?.*]
proc stage {name args} {
  puts "STAGE \$name"
  report_checks {*}\$args -digits 1 -format full
}
stage pin_to_e0 -from [get_ports ul_in*] -to \$stage0
stage e0_to_e1 -from \$stage0
stage sram_to_e3_e4 -from [get_ports {spec_rdata* rec_rdata*}]
stage e4_to_e5 -to \$sums
stage e5_to_e6 -from \$sums -to \$products
stage e6_to_e7 -from \$products
stage outputs -to [all_outputs]
stage clock_gates -to [get_pins -hierarchical */ENA]
set inside [get_pins -of_objects [concat \$sums \$products] -filter "direction == input"]
stage other -from [all_registers -clock_pins] -to [delete_from_list [all_registers -data_pins] \$inside]
SCRIPT
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || { echo "TIMING FAIL: sta, see $out/sta.log"; exit 1; }

python3 - "$out/sta.log" "$limit" "$out/stat.txt" <<'PARSE'
import re
import sys

text = open(sys.argv[1]).read()
limit = float(sys.argv[2])
cells = re.search(r'^\s+(\d+)\s+\S+\s+cells$', open(sys.argv[3]).read(), flags=re.M)
failed = False
stages = re.split(r'^STAGE (\w+)$', text, flags=re.M)[1:]
if len(stages) != 18:
    print("TIMING FAIL: the report lacks stages")
    sys.exit(1)
for name, report in zip(stages[0::2], stages[1::2]):
    slack = re.search(r'^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)', report, flags=re.M)
    arrival = re.search(r'^\s*([\d.]+)\s+data arrival time', report, flags=re.M)
    ends = re.search(r'^Endpoint: (\S+)', report, flags=re.M)
    timed = re.findall(r'^\s*(-?[\d.]+)\s+(-?[\d.]+) ', report.split("clock network delay (ideal)")[1], flags=re.M)
    if not (slack and arrival and ends and len(timed) > 1):
        print(f"TIMING FAIL: no path for {name}")
        sys.exit(1)
    logic = float(arrival.group(1)) - float(timed[1][1])
    inside = name in ("e4_to_e5", "e5_to_e6")
    print(f"{name}: logic {logic:.1f} ps, slack {float(slack.group(1)):.1f} ps, to {ends.group(1)}"
          + (" (booth_dot2)" if inside else ""))
    if logic > limit and not inside:
        failed = True
print(f"cells {cells.group(1) if cells else '?'}, limit {limit:.0f} ps")
print("TIMING FAIL" if failed else "TIMING PASS")
sys.exit(1 if failed else 0)
PARSE
