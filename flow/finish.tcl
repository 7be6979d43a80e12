source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl

set parasitics $build_dir/eco.spef
if {![file exists $parasitics]} {
  flow_error "the ECO stage left no parasitics $parasitics"
  set parasitics placement
}
open_backend $build_dir/eco.odb $parasitics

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

# hold at the port registers in the two-corner session, and at each corner in a session of its own
set port_holds {}
foreach {direction ports} [list -from [get_ports {ul_in[*] bas_*}] -to [get_ports {ul_out[*]}]] {
  foreach path [find_timing_paths $direction $ports -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_holds [get_property $path slack]
  }
}
dict set figures port_hold_fast_ps [format %.1f [tcl::mathfunc::min {*}$port_holds]]
set sessions {}
foreach corner {SS TT FF} {
  lappend sessions "PORT_CORNER=$corner PORT_DB=$build_dir/final.odb PORT_SPEF=$build_dir/final.spef \
    PORT_REPORT=$report_dir/final_port_hold_$corner.rpt BACKEND_THREADS=1 openroad -no_init -exit flow/port_hold.tcl \
    > $report_dir/final_port_hold_$corner.log 2>&1"
}
if {[catch {exec sh -c "[join [lmap session $sessions {string cat $session " &"}] "\n"]\nwait"} message]} {
  flow_error "the port hold sessions failed: $message"
}
foreach corner {SS TT FF} {
  set log [read [set handle [open $report_dir/final_port_hold_$corner.log]]][close $handle]
  if {![regexp {port hold at \S+: worst (\S+) ps} $log -> worst]} {
    flow_error "no port hold figure at $corner, see $report_dir/final_port_hold_$corner.log"
    continue
  }
  dict set figures port_hold_${corner}_ps $worst
}
report_routed final [dict merge $figures $clock_figures]
finish_checks final
