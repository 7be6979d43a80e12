set sdc_mode shift
set clk_period 5000.0
set hclk_period 5000.0
source [file join [file dirname [info script]] pimc.sdc]
