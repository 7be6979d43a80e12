#!/usr/bin/env bash
# Usage: tests/unit/mul/stage_timing.sh [limit_ps]
# Maps booth_dot2 18 x 16 to the LVT cells at the slow corner and fails when
# the logic of either pipeline stage is slower than limit_ps (default 650).
# Logic is the arrival at the flop input less the launch (operand drive or
# clock to output). No wires are extracted, so this is an early estimate.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/mul/timing
limit=${1:-650}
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
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"
liberty_args=""
for lib in "${libs[@]}"; do
  liberty_args+=" -liberty $lib"
done

rm -rf "$out"
mkdir -p "$out"
cd "$root/rtl"

# the stock abc script (&nf) turns the prefix adder into a ripple chain, so map with map -D and size
cat > "$out/synth.ys" <<SCRIPT
read_slang -G AW=18 -G BW=16 -G SUB=1 -G RND=8192 --top booth_dot2 booth_row.v booth_pp.v compress_42.v compress_52.v compress_tree.v prefix_add.v booth_dot2.v
hierarchy -top booth_dot2
flatten
synth -top booth_dot2 -run :fine
opt -fast -full
techmap
opt -fast
dfflibmap -liberty $seq_lib $dont_use
opt -fast
abc $liberty_args $dont_use -script +strash;dch;map,-D,500;topo;buffer,-p;upsize,-D,500;dnsize,-D,500
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/stat.txt stat $liberty_args
write_verilog -noattr $out/booth_dot2.v
SCRIPT
yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null || { echo "TIMING FAIL: yosys, see $out/synth.log"; exit 1; }

cat > "$out/sta.tcl" <<SCRIPT
foreach lib {${libs[*]}} {
  read_liberty \$lib
}
read_verilog $out/booth_dot2.v
link_design booth_dot2
create_clock -name clk -period 904.224 [get_ports clk]
set operands [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$operands
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_L -pin QN \$operands
set_load 2 [all_outputs]
puts "STAGE 1"
report_checks -from \$operands -digits 1
puts "STAGE 2"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1
SCRIPT
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || { echo "TIMING FAIL: sta, see $out/sta.log"; exit 1; }

python3 - "$out/sta.log" "$limit" <<'PARSE'
import re
import sys

text = open(sys.argv[1]).read()
limit = float(sys.argv[2])
failed = False
stages = re.split(r'^STAGE (\d)$', text, flags=re.M)[1:]
if len(stages) != 4:
    print('TIMING FAIL: no paths in', sys.argv[1])
    sys.exit(1)
for number, report in zip(stages[0::2], stages[1::2]):
    times = re.findall(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s', report, re.M)
    arrival = re.search(r'^\s*(-?[\d.]+)\s+data arrival time', report, re.M)
    if not times or not arrival:
        print('TIMING FAIL: stage', number, 'has no path')
        sys.exit(1)
    launch = float(times[1][1]) if float(times[0][1]) == 0 else float(times[0][1])
    logic = float(arrival.group(1)) - launch
    print(f'stage {number}: arrival {float(arrival.group(1)):.0f} ps, launch {launch:.0f} ps, logic {logic:.0f} ps (limit {limit:.0f})')
    failed |= logic > limit
print('TIMING FAIL' if failed else 'TIMING PASS')
sys.exit(1 if failed else 0)
PARSE
