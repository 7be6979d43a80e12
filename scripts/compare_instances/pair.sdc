# clocks from one port each, propagated through both copies
# no derates, because a Liberty view takes none inside the block
create_clock -name clk -period 904.224 [get_ports clk]
create_clock -name hclk -period 4069.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# mission mode
set_case_analysis 0 [get_ports scan_en]
