# clocks from one port each, propagated through both copies
# no derates, because a Liberty view takes none inside the block
create_clock -name clk -period 904.224 [get_ports clk]
create_clock -name hclk -period 4069.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# mission mode
set_case_analysis 0 [get_ports scan_en]

# the west copy's register read data and scan outputs leave at the top's ports, with loads spread from 2 to 40 fF
# over the bits, so that the views' early and late tables are compared away from the block's own port load
set_output_delay -clock hclk -max 1830 [get_ports {hrdata[*] scan_out[8]}]
set_output_delay -clock hclk -min 0 [get_ports {hrdata[*] scan_out[8]}]
set_output_delay -clock clk -max 452 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
for {set bit 0} {$bit < 32} {incr bit} {
  set_load [expr {2.0 + 38.0 * $bit / 31}] [get_ports "hrdata\[$bit\]"]
}
for {set bit 0} {$bit < 9} {incr bit} {
  set_load [expr {2.0 + 38.0 * $bit / 8}] [get_ports "scan_out\[$bit\]"]
}
