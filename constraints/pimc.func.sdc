set sdc_mode func
set clk_period 904.224
set hclk_period 4069.0
source [file join [file dirname [info script]] pimc.sdc]
