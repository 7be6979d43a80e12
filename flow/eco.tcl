source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl
source flow/leakage.tcl
source flow/scan_enable.tcl

# ECO on the routed database: timing on the extracted parasitics of the route stage, then rounds of clock
# balancing, setup and hold repair, each placed among locked cells and routed incrementally, until the slow
# corner's setup, the fast corner's hold and the clock skew are met or the rounds run out
open_backend $build_dir/route.odb $build_dir/route.spef
set block [ord::get_db_block]

proc eco_state {} {
  global port_tolerance
  set clock [clock_figures]
  set latencies [sink_latencies clk slow]
  set mean [mean [dict values $latencies]]
  set early 0
  foreach pin [port_register_pins] {
    if {[dict exists $latencies $pin] && [dict get $latencies $pin] < $mean - $port_tolerance} {
      incr early
    }
  }
  dict set clock early_ports $early
  dict set clock setup_wns_slow_ps [slack_ps slow max]
  dict set clock hold_wns_fast_ps [slack_ps fast min]
  dict set clock hold_wns_slow_ps [slack_ps slow min]
  dict set clock setup_wns_fast_ps [slack_ps fast max]
  dict set clock max_slew_violations [sta::max_slew_violation_count]
  dict set clock max_capacitance_violations [sta::max_capacitance_violation_count]
  set ::scan_enable_pins [scan_enable_over $::scan_enable_slew_target]
  dict set clock scan_enable_over [llength $::scan_enable_pins]
  return $clock
}

# slew and capacitance from a session of its own on the saved database and its parasitics (flow/electrical_check.tcl)
proc fresh_electrical {state database spef} {
  global report_dir
  set out $report_dir/eco_electrical_check.txt
  file delete $out
  if {[catch {exec env CHECK_DB=$database CHECK_SPEF=$spef CHECK_OUT=$out BACKEND_THREADS=$::backend_threads \
                openroad -no_init -exit flow/electrical_check.tcl > $report_dir/eco_electrical_check.log 2>@1}]
      || ![file exists $out]} {
    flow_error "the electrical check of $database failed, see $report_dir/eco_electrical_check.log"
    finish_checks eco
  }
  set pins {}
  foreach line [split [read [set handle [open $out]]][close $handle] \n] {
    if {[regexp {^(max_slew_violations|max_capacitance_violations) (\d+)$} $line -> key value]} {
      puts [format "eco fresh session %-26s %s (in the ECO's session %s)" $key $value [dict get $state $key]]
      dict set state $key $value
    } elseif {[regexp {^scan_enable_over (.*)$} $line -> entry]} {
      lappend pins $entry
    } elseif {$line ne ""} {
      flow_error "unread line in $out: $line"
      finish_checks eco
    }
  }
  set ::scan_enable_pins $pins
  dict set state scan_enable_over [llength $pins]
  return $state
}

proc eco_needed {state} {
  global skew_budget eco_setup_margin
  expr {[dict get $state clk_skew_slow_ps] > $skew_budget || [dict get $state early_ports] > 0
        || [dict get $state setup_wns_slow_ps] < $eco_setup_margin
        || [dict get $state hold_wns_fast_ps] < 0 || [dict get $state hold_wns_slow_ps] < 0
        || [dict get $state setup_wns_fast_ps] < 0 || [dict get $state max_slew_violations] > 0
        || [dict get $state max_capacitance_violations] > 0 || [dict get $state scan_enable_over] > 0}
}

# the resizer builds a net's tree from its global route, and stops (RSZ-0074) where it finds a pin of the net off
# the route. The route stage now opens its incremental session ahead of its repairs, so no net keeps a route from
# before a repair; the resizer still stops on some nets whose routes reach every pin (run R15), so a repair that
# stops is reported and left to the next round, whose extraction shows what remains
proc eco_repair {args} {
  if {[catch {{*}$args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: [lindex $args 0] [lindex $args 1] stopped: $message"
  }
}

# only new and resized cells move: every other cell is locked while they are legalized
proc legalize_new {places masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets on the cells beside the named cells: within 1.5 um across and 0.6 um along the rows of each named cell
proc nets_around {insts} {
  set block [ord::get_db_block]
  set row_height 270
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - 600}]
    set y1 [expr {[$box yMax] + 600}]
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
      dict lappend windows $row [list [expr {[$box xMin] - 1500}] [expr {[$box xMax] + 1500}] $y0 $y1]
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    set near 0
    for {set row [expr {[$b yMin] / $row_height}]} {$row <= [$b yMax] / $row_height && !$near} {incr row} {
      if {![dict exists $windows $row]} continue
      foreach window [dict get $windows $row] {
        lassign $window x0 x1 y0 y1
        if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
          set near 1
          break
        }
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# leakage recovery ahead of the rounds, which then repair what it leaves: the RVT masters keep every pin and shape,
# so no net is routed again for them
set before [eco_state]
dict for {key value} $before {
  puts [format "eco before %-26s %s" $key $value]
}
set rvt_cells [recover_leakage $leakage_setup_margin $leakage_thresholds $leakage_slew_bound]
set state [eco_state]
foreach key {setup_wns_slow_ps hold_wns_fast_ps hold_wns_slow_ps max_slew_violations max_capacitance_violations} {
  puts [format "eco leakage %-26s %s (was %s)" $key [dict get $state $key] [dict get $before $key]]
}
if {[dict get $state hold_wns_fast_ps] < min(0.0, [dict get $before hold_wns_fast_ps])
    || [dict get $state max_slew_violations] > [dict get $before max_slew_violations]
    || [dict get $state max_capacitance_violations] > [dict get $before max_capacitance_violations]} {
  flow_error "leakage recovery broke hold, slew or capacitance"
}
set history [list [list 0 $state]]

set round 0
while {$round < $eco_rounds && [eco_needed $state]} {
  incr round
  set places {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::touched_nets {}
  remove_fillers
  global_route -start_incremental
  if {[dict get $state clk_skew_slow_ps] > $skew_budget} {
    balance_clock {} {} 1
  }
  if {[dict get $state early_ports] > 0} {
    align_port_registers $port_tolerance 1 {}
  }
  if {[dict get $state setup_wns_slow_ps] < $eco_setup_margin} {
    eco_repair repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap,sizeup,buffer \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  eco_repair repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_buffer_percent
  # the round's own edits can break slew and capacitance limits, and nothing after it repairs them
  eco_repair repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
  # the resizer leaves the scan-enable tree alone (case analysis), so its loads over the target get buffers here
  if {[llength $::scan_enable_pins]} {
    repair_scan_enable $::scan_enable_pins eco$round
  }
  legalize_new $places $masters
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  # every net of a new, resized or moved cell, and every feed of a changed chain, is routed again
  set nets $::touched_nets
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  # the kept wires of other nets can cover every access point of a pin on a net routed again, and the router then
  # stops (DRT-1231, run record R19 and R20): the nets on the cells beside each pin of those nets are routed again too
  set pin_insts {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend pin_insts [$iterm getInst]
    }
  }
  set around [nets_around [lsort -unique $pin_insts]]
  set touched [llength $nets]
  set nets [lsort -unique [concat $nets $around]]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: $changed cells new, resized or moved, $touched nets routed again, and\
    [expr {[llength $nets] - $touched}] more beside their pins"
  global_route -end_incremental
  set_thread_count $route_threads
  if {[catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]} {
    # the router can stop on a pin without an access point on a net that was not touched: route every net again
    puts "eco round $round: detailed routing stopped ($message), every signal wire is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  }
  set_thread_count $backend_threads
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    flow_error "eco round $round: detailed routing left $violations violations (see $report_dir/eco_drc.rpt)"
    break
  }
  # the database keeps the router's patches, which extraction drops, so it is written before each extraction
  save_stage eco_round
  annotate_parasitics $build_dir/eco_round.odb $build_dir/eco.spef
  set state [fresh_electrical [eco_state] $build_dir/eco_round.odb $build_dir/eco.spef]
  lappend history [list $round $state]
  dict for {key value} $state {
    puts [format "eco round %d %-26s %s" $round $key $value]
  }
}

if {$round == 0} {
  save_stage eco_round
  file copy -force $build_dir/route.spef $build_dir/eco.spef
}
# the last round's figures come from a session of its own, as the sign-off's do
foreach key {max_slew_violations max_capacitance_violations} {
  if {[dict get $state $key] > 0} {
    flow_error "the ECO stage ends with [dict get $state $key] $key"
  }
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_nets > 0} {
  flow_error "$antenna_nets nets break the antenna rules (see $report_dir/eco_antennas.rpt)"
}
check_placement -verbose
check_supply_nets
check_power_grids
file rename -force $build_dir/eco_round.odb $build_dir/eco.odb

set figures [without_fill [design_figures]]
dict set figures eco_rounds $round
dict set figures rvt_cells $rvt_cells
foreach key {max_slew_violations max_capacitance_violations} {
  dict set figures $key [dict get $state $key]
}
# neither the Liberty views nor the SDC limit fanout, and the timer's fanout check crashes without a limit
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
report_routed eco [dict merge $figures [clock_figures]]
set handle [open $report_dir/eco.rpt a]
puts $handle "\nround  setup_slow  hold_fast  hold_slow  setup_fast  clk_skew  clk_insertion  clk_pin_slew (ps)  slew  cap  scan_en_over"
foreach entry $history {
  lassign $entry index values
  puts $handle [format "%5d %11s %10s %10s %11s %9s %14s %18s %5s %4s %13s" $index [dict get $values setup_wns_slow_ps] \
    [dict get $values hold_wns_fast_ps] [dict get $values hold_wns_slow_ps] [dict get $values setup_wns_fast_ps] \
    [dict get $values clk_skew_slow_ps] [dict get $values clk_insertion_slow_ps] [dict get $values clk_pin_slew_ps] \
    [dict get $values max_slew_violations] [dict get $values max_capacitance_violations] \
    [dict get $values scan_enable_over]]
}
close $handle
finish_checks eco
