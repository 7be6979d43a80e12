# placed timing of the solver alone at the slow corner, ideal clock
source flow/settings.tcl
source flow/lib.tcl
set build_dir build/unit/solver
set out $build_dir/place

set_thread_count 2
read_physical
read_libraries
read_verilog $build_dir/synth/solver.v
link_design solver

# clock and the budgets of the neighbouring units
create_clock -name clk -period 904.224 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -max 250 -clock clk [get_ports {rst solve_req solve_rb[*] clear loading[*]}]
# read data leaves the record SRAM about 240 ps after the edge and crosses the band
set_input_delay -max 450 -clock clk [get_ports {rec_rdata[*]}]
# the grant is decoded from the requests of all four clients
set_input_delay -max 400 -clock clk [get_ports sv_gnt]
set_output_delay -max 450 -clock clk [get_ports {sv_req sv_we sv_addr[*] sv_wdata[*] pivot_inc busy}]

initialize_floorplan -site $site -utilization 56 -aspect_ratio 1.0 -core_space 2.0
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
set_parasitic_layers
set_dont_use $dont_use_place

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

report_design_area
file delete -force $out.rpt $out.ends.rpt
report_worst_slack -max -digits 1 >> $out.rpt
report_tns -digits 1 >> $out.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out.rpt
report_checks -path_delay max -corner slow -from [all_inputs] -digits 1 >> $out.rpt
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] -group_path_count 3 -digits 1 >> $out.rpt
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end >> $out.ends.rpt
