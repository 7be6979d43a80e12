source flow/settings.tcl
source flow/lib.tcl
open_stage floorplan

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
global_connect

check_macros
check_supply_nets
check_constraints func
finish_checks place_global

save_stage place_global
