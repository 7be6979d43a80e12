set backend_threads 4
if {[info exists ::env(BACKEND_THREADS)]} {
  set backend_threads $::env(BACKEND_THREADS)
}

# clock tree
set cts_start $build_dir/place.odb
if {[info exists ::env(CTS_START)]} {
  set cts_start $::env(CTS_START)
}
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx24_ASAP7_75t_L
set tree_cell BUFx12_ASAP7_75t_L
set tree_cells {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_cell BUFx2_ASAP7_75t_L
# the trunk follows the pin north from the root at the pin, and splits at a bank of repeaters halfway up into
# strands that end in the middle of the band between the sram rows
set trunk_root 1.08
set trunk_bank 68.58
set band_centre 136.08
set strand_fanout 8
set cluster_size 20
set cluster_diameter 30
# a gate whose own tree is this large gets a branch driver of its own, every other gate, free register and
# sram of a region shares one
set direct_fanout 60
set region_columns 3
set region_rows 4
set balance_rounds 4
set balance_tolerance 6
set insertion_budget 350
set skew_budget 80
set trunk_ndr {width 2 spacing 2 layers M4:M7}

# repair after the tree, margins in ps
set cts_setup_margin 0
set cts_hold_margin 15
set cts_buffer_percent 20

# routing
set route_start $build_dir/cts.odb
if {[info exists ::env(ROUTE_START)]} {
  set route_start $::env(ROUTE_START)
}
# M2 carries the followpin rails beside the cells' pin access and M3 the vias stacked onto it, so they keep more
# room free than the upper layers, whose straps the router already sees as blockages
set route_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 50
foreach {name variable} {ROUTE_ADJUSTMENTS route_adjustments CONGESTION_ITERATIONS congestion_iterations} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set route_setup_margin 0
set route_hold_margin 10
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# a saved stage after the tree: both corners, propagated clocks and the port budgets that follow them
proc open_backend {database} {
  global backend_threads dont_use_place hold_cells
  set_thread_count $backend_threads
  read_libraries
  read_db $database
  watch_names
  set ::clock_tree_built 1
  read_sdc constraints/pimc.func.sdc
  set_parasitic_layers
  set_dont_use $dont_use_place
  unset_dont_use $hold_cells
}

# the placement's stage report on the parasitics already in place, with the stage's own figures added
proc report_routed {stage extra} {
  global report_dir
  set figures [design_figures]
  dict set figures setup_wns_slow_ps [slack_ps slow max]
  dict set figures setup_tns_slow_ps [tns_ps slow max]
  dict set figures hold_wns_fast_ps [slack_ps fast min]
  dict set figures hold_tns_fast_ps [tns_ps fast min]
  dict set figures hold_wns_slow_ps [slack_ps slow min]
  dict set figures setup_wns_fast_ps [slack_ps fast max]
  set figures [dict merge $figures $extra]
  set handle [open $report_dir/$stage.rpt w]
  dict for {key value} $figures {
    puts $handle [format "%-22s %s" $key $value]
  }
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format summary >> $report_dir/$stage.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format summary >> $report_dir/$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_hold_paths.rpt
  dict for {key value} $figures {
    puts [format "%s %-22s %s" $stage $key $value]
  }
  return $figures
}

# clock latency of each register clock pin, midway between early and late as sign-off takes it, in ps
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_latencies {clock corner} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    flow_error "the SDC did not load the clock arrival helpers"
    return {}
  }
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    flow_error "$clock reaches no register through a built tree"
    return {}
  }
  set found {}
  dict for {pin corners} [dict get $all $clock] {
    dict set found [pin_name [sta::sta_to_db_pin $pin]] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

proc pin_latency {name corner} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  expr {[dict get $arrival clk $corner] * 1e12}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_figures {} {
  set figures {}
  foreach clock {clk hclk} {
    set values [lsort -real [dict values [sink_latencies $clock slow]]]
    if {![llength $values]} {
      continue
    }
    dict set figures ${clock}_insertion_slow_ps [format %.1f [lindex $values end]]
    dict set figures ${clock}_mean_latency_slow_ps [format %.1f [mean $values]]
    dict set figures ${clock}_skew_slow_ps [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  return $figures
}

proc check_clock_budgets {figures} {
  global insertion_budget skew_budget
  if {![dict exists $figures clk_insertion_slow_ps]} {
    flow_error "no clock latency was measured"
    return
  }
  if {[dict get $figures clk_insertion_slow_ps] > $insertion_budget} {
    flow_error "clk insertion delay at the slow corner is [dict get $figures clk_insertion_slow_ps] ps, above $insertion_budget"
  }
  if {[dict get $figures clk_skew_slow_ps] > $skew_budget} {
    flow_error "clk skew at the slow corner is [dict get $figures clk_skew_slow_ps] ps, above $skew_budget"
  }
}

# extraction with the platform's rules, one set for every corner, annotated to each corner on its own
proc annotate_parasitics {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# the placement's cell figures less the filler and decap cells, and their own count
proc without_fill {figures} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set core_area [dict get $figures core_area_um2]
  dict set figures cells [expr {[dict get $figures cells] - $count}]
  dict set figures cell_area_um2 [format %.1f [expr {[dict get $figures cell_area_um2] - $area}]]
  dict set figures utilization_pct [format %.1f [expr {[dict get $figures utilization_pct] - 100.0 * $area / $core_area}]]
  dict set figures fill_cells $count
  dict set figures fill_area_um2 [format %.1f $area]
  return $figures
}
