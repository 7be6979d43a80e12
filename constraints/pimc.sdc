source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan enable
if {$sdc_mode eq "func"} {
  # scan_en is tied low in mission mode, so every scan flop takes D and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held high for the whole shift, so every scan flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_load 10 $ahb_outputs

# uplink bus and basis, on clk
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {ul_in[*] bas_valid bas_sos bas_sym[*] bas_iq[*]}]
set_input_delay {*}$outside -max 452 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 452 [get_ports {ul_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ul_out[*]}]

# register port, on hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1830 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1830 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains, eight on clk and one on hclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 1830 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 1830 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$fabric -max 1830 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 1830 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
if {$sdc_mode eq "func"} {
  # a scan flop ignores SI while scan_en is low, so scan_in has no setup relation in func, while its hold stays
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # the chip reads scan_out only in shift, so the chain end has no setup relation in func, while its hold stays
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# clock crossings
# clk and hclk are asynchronous and every crossing is a synchronized handshake, so only the wire and logic delay is bounded
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the same bound from the compute side
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hold between asynchronous clocks has no meaning, the synchronizers cover metastability
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same from the compute side
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# asynchronous resets
set reset_ports [get_ports {rst_n hresetn}]
# the resets are asynchronous at the pins and reach only the reset synchronizers, so their path delay is bounded
set_max_delay 900 -ignore_clock_latency -from $reset_ports
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from $reset_ports
