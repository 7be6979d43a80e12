source flow/settings.tcl
set out $::env(OUT)
set build_dir $out
set threads 2
source flow/lib.tcl

set_thread_count $threads
read_physical
read_libraries
read_verilog $out/synth.v
link_design cross_accum

# clock and derating as in the block constraints
create_clock -name clk -period 904.224 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]

# inputs from registers of bin_path, the record SRAM read data after its clock-to-output
# delay, and the grant through record_port's fetch select
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 120 -clock clk $inputs
set_input_delay 300 -clock clk [get_ports {rec_rdata[*] wb_gnt}]
set_output_delay 250 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4 [all_outputs]

initialize_floorplan -site $site -utilization 55 -aspect_ratio 1 -core_space 2
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set_parasitic_layers
set_dont_use $dont_use_place

global_placement -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 3 > $out/setup_paths.rpt
report_design_area
report_worst_slack -max
report_tns

# violating endpoints, one line per register bus
set groups {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  regsub -all {\[[0-9]+\]} [get_full_name [$path pin]] {[*]} key
  dict incr groups $key
}
dict for {key count} $groups {
  puts "violating $count $key"
}
exit
