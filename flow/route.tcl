source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl

# overflow from the last congestion table that the global router printed
proc total_overflow {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> value]} {
      set overflow $value
    }
  }
  return $overflow
}

# ROUTE_STEP=global stops after the global routes are saved, ROUTE_STEP=detailed starts again from them
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
if {$step eq "detailed"} {
  open_backend $build_dir/route_global.odb
} else {
  open_backend $route_start

  # global routing, stopped where the overflow does not clear
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  utl::teeStringBegin
  set failed [catch {
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/route_congestion.rpt -verbose
  } message]
  set overflow [total_overflow [utl::teeStringEnd]]
  if {$failed} {
    flow_error "global routing left an overflow of $overflow: $message (see $report_dir/route_congestion.rpt)"
    finish_checks route_global
  }
  if {$overflow eq "" || $overflow > 0} {
    flow_error "global routing reported an overflow of '$overflow'"
    finish_checks route_global
  }
  # the global router drops a non-default rule where it meets congestion, with a warning only
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clk(_trunk_net|_strand_\d+_net)?$} [$net getName]] && [$net getNonDefaultRule] eq "NULL"} {
      flow_error "[$net getName] lost its non-default rule in global routing"
    }
  }

  # repair on the routes' parasitics, then reroute what moved. The incremental session opens ahead of the repairs,
  # so that the router sees every net they make or change: opened after them, it left the routes of the buffered
  # and cloned nets as they were, and the ECO stage's resizer later stopped on such a net (RSZ-0074, run R14)
  estimate_parasitics -global_routing
  global_route -start_incremental
  # repair_design leaves nets under case analysis alone, and the scan-enable tree was built at placement, before the
  # tree moved every clock gate beside its registers' clock root: in run R21 the routed SE pins of four clock gates
  # stood at 0.38 ns against the kit's 0.32, so scan_en is freed for this repair as at placement
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $cts_buffer_percent
  detailed_placement
  utl::teeStringBegin
  set failed [catch {global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt} message]
  set repair_overflow [total_overflow [utl::teeStringEnd]]
  if {$failed} {
    flow_error "rerouting after repair left an overflow of $repair_overflow: $message"
    finish_checks route_global
  }
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  check_supply_nets
  set figures [design_figures]
  dict set figures overflow [expr {$repair_overflow eq "" ? $overflow : $repair_overflow}]
  report_routed route_global [dict merge $figures [clock_figures]]
  finish_checks route_global
  save_stage route_global
  if {$step eq "global"} {
    exit
  }
}

# fill every row ahead of detailed routing, so the router sees the decaps' M1
set figures [design_figures]
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_nets

# detailed routing
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set_thread_count $backend_threads
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  flow_error "detailed routing left $violations violations (see $report_dir/route_drc.rpt)"
}

# the kit's technology LEF has no antenna rules, so this check finds nothing by construction
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  flow_error "$antenna_nets nets break the antenna rules (see $report_dir/route_antennas.rpt)"
}

check_supply_nets
check_power_grids
save_stage route

# timing on extracted parasitics, after the database is saved, since extraction drops the router's patches
annotate_parasitics $build_dir/route.odb $build_dir/route.spef
dict set figures router_violations $violations
dict set figures antenna_nets $antenna_nets
report_routed route [dict merge $figures [clock_figures]]
finish_checks route
