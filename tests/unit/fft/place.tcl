source flow/settings.tcl

set out $::env(UNIT_OUT)
set_thread_count 2

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [corner_libs $vt_flavours SS] {
  read_liberty $lib
}
read_verilog $out/fft_engine.v
link_design fft_engine

# the sram pins are budgeted from the macro model: 218 ps clock to data and 50 ps setup, plus wire
create_clock -name clk -period 904.224 [get_ports clk]
set_clock_uncertainty 27 [get_clocks clk]
set_input_delay 452 -clock clk [get_ports {bas_valid bas_sos bas_sym* bas_iq*}]
set_input_delay 300 -clock clk [get_ports {cap_rdata* spec_rdata*}]
set_input_delay 200 -clock clk [get_ports {spec_rd_en spec_rd_addr* fft_scale* rst scan_en}]
set_output_delay 150 -clock clk [get_ports {cap_ce* cap_we* cap_addr* cap_wdata* spec_ce* spec_we* spec_addr* spec_wdata*}]
set_output_delay 300 -clock clk [get_ports {spectra_valid spectra_sym* overrun_inc fft_busy}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

initialize_floorplan -utilization 55 -aspect_ratio 0.6 -core_space 1 -site $site
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -density 0.65
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_place]

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts "after repair_design"
report_worst_slack -max
report_checks -path_delay max -digits 1 -fields {fanout}

repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
puts "after repair_timing"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -digits 1 -fields {fanout}
report_design_area
