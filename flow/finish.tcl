source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl

open_backend $build_dir/eco.odb $build_dir/eco.spef

# final database, DEF and netlist, all before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def.tmp
file rename -force $build_dir/final.def.tmp $build_dir/final.def
write_verilog $build_dir/final.v.tmp
file rename -force $build_dir/final.v.tmp $build_dir/final.v

check_placement -verbose
check_macros
check_supply_nets
check_power_grids
if {![grt::have_detailed_route [ord::get_db_block]]} {
  flow_error "the final database has no detailed routes"
}
if {$flow_errors} {
  finish_checks final
}

annotate_parasitics $build_dir/final.odb $build_dir/final.spef
set figures [without_fill [design_figures]]
set clock_figures [clock_figures]
check_clock_budgets $clock_figures
report_routed final [dict merge $figures $clock_figures]
finish_checks final
