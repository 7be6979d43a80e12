source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl
source flow/leakage.tcl
source flow/scan_enable.tcl

# ECO on the routed database, one OpenROAD session per step (flow/backend.mk runs them):
# - ECO_STEP=round, ECO_ROUND=n: opens the route stage's database (n = 1) or round n-1's, with its extracted
#   parasitics, and if the slow corner's setup, the fast corner's hold, the clock skew, slew, capacitance or the
#   scan-enable tree's slew miss their targets, runs one round of clock balancing, setup and hold repair, placed
#   among locked cells and routed incrementally, and saves eco_round<n>.odb and its extraction; otherwise it writes
#   eco_done and the rounds end.
# - ECO_STEP=final: opens the last round's database, recovers leakage, takes the figures from a session of its own
#   and writes eco.odb.
# Each round decides on the timing of a session that has just read its database and parasitics, as the sign-off
# does: a round that repaired hold in the session that had routed and extracted the round before left the path
# from u_fft_engine.product[1].product_re[31]_reg to u_bin_path.g_stage[7].tag[8]_reg/SI at +2.1 ps, where a new
# session on the same files repaired it with one buffer to +13.1 ps (run R25). Within a round the resizer still
# left that path alone, so scan-in pins under the margin get their own hold buffers (buffer_scan_in_holds).
set step $::env(ECO_STEP)
if {$step eq "round"} {
  set round $::env(ECO_ROUND)
  set start_db [expr {$round == 1 ? "route" : "eco_round[expr {$round - 1}]"}]
} else {
  set start_db route
  for {set n 1} {$n <= $eco_rounds} {incr n} {
    if {[file exists $build_dir/eco_round$n.odb]} {
      set start_db eco_round$n
      set round $n
    }
  }
  if {$start_db eq "route"} {
    set round 0
  }
}
open_backend $build_dir/$start_db.odb $build_dir/$start_db.spef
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

# slew, capacitance, the worst setup and hold and hold in the scan-shift mode from a session of its own on the saved
# database and its parasitics (flow/electrical_check.tcl)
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
    if {[regexp {^(max_slew_violations|max_capacitance_violations|setup_wns_slow_ps|hold_wns_fast_ps|hold_wns_fast_shift_ps) (-?[\d.]+)$} $line -> key value]} {
      set own [expr {[dict exists $state $key] ? [dict get $state $key] : "not timed"}]
      puts [format "eco fresh session %-26s %s (in the ECO's session %s)" $key $value $own]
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
  global skew_budget eco_setup_margin eco_hold_floor
  expr {[dict get $state clk_skew_slow_ps] > $skew_budget || [dict get $state early_ports] > 0
        || [dict get $state setup_wns_slow_ps] < $eco_setup_margin
        || [dict get $state hold_wns_fast_ps] < $eco_hold_floor || [dict get $state hold_wns_slow_ps] < 0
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
proc lock_unchanged {places masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# R39's first round stopped on DPL-0036: two of 27 new buffers found no free site among the locked cells and the
# fill left beyond their windows, so a failed legalization clears windows ten times as long and three rows deep
# around every changed cell and places again
proc legalize_new {places masters} {
  set locked [lock_unchanged $places $masters]
  set cleared 0
  if {[catch detailed_placement message]} {
    puts "eco: legalization failed ($message), fill cleared in wider windows"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set cleared [clear_fill_around [round_changes $places $masters] $places 30000 3]
    set locked [lock_unchanged $places $masters]
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $cleared
}

# the cells that a round made, resized or moved, fill left out
proc round_changes {places masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]
        && [dict get $masters $name] eq $master} continue
    lappend changed $inst
  }
  return $changed
}

# fill and decap cells within a window of each changed cell, at its new place and its old one, are removed, so that
# legalization finds free sites beside it and the fill elsewhere stays as the route stage left it: a round that
# removed and placed every filler and decap again changed the cells beside pins whose nets it did not route again
# (run R23). The window reaches 3 um along the row and one row above and below.
proc clear_fill_around {insts places {reach 3000} {rows 1}} {
  set block [ord::get_db_block]
  set row_height [expr {270 * $rows}]
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {[dict exists $places [$inst getName]]} {
      lassign [dict get $places [$inst getName]] x y
      lappend boxes [list $x $y [expr {$x + [$box getDX]}] [expr {$y + [$box getDY]}]]
    }
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $row_height}] [expr {$x1 + $reach}] [expr {$y1 + $row_height}]]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set b [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# nets whose kept wires touch one of their pins in more than one global-routing cell. The detailed router's first
# pass in an incremental run opens every region, takes as a net's pins those that a kept wire ends on inside the
# region, and stops (DRT-1231) where such a pin has no access point inside the region. The SE pin of SDFHx1 spans
# 1 um on M2, and in runs R19 and R23 the route stage had left the pin's net with a wire end on it one cell away from
# its access point, so the region that held that end and not the access point stopped the router. Those nets are
# routed again from their access points.
proc nets_off_access {skip} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    flow_error "the routed database has no global-routing grid"
    return {}
  }
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  set skipped {}
  foreach net $skip {
    dict set skipped [$net getName] 1
  }
  # pins whose shapes cross a cell boundary, by net
  set pins {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
      if {[dict exists $skipped [$net getName]]} continue
      set box [$iterm getBBox]
      if {[lsearch -bisect -integer $xs [$box xMin]] != [lsearch -bisect -integer $xs [$box xMax]]
          || [lsearch -bisect -integer $ys [$box yMin]] != [lsearch -bisect -integer $ys [$box yMax]]} {
        dict lappend pins [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  dict for {name boxes} $pins {
    set net [$block findNet $name]
    # wire ends and vias on M1 and M2, where the standard cells' pins lie
    set points {}
    $decoder begin [$net getWire]
    set last {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set last [lrange [$decoder getPoint] 0 1]
        if {[[$decoder getLayer] getName] in {M1 M2}} {
          lappend points $last
        }
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA && [llength $last]} {
        if {[[[$decoder getTechVia] getBottomLayer] getName] in {M1 M2}} {
          lappend points $last
        }
      } elseif {$op == $odb::dbWireDecoder_VIA && [llength $last]} {
        if {[[[$decoder getVia] getBottomLayer] getName] in {M1 M2}} {
          lappend points $last
        }
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set cells {}
      foreach point $points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set cells "[lsearch -bisect -integer $xs $x],[lsearch -bisect -integer $ys $y]" 1
        }
      }
      if {[dict size $cells] > 1} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# scan-in pins whose hold slack at the fast corner is under the margin get a hold buffer of their own, read in the
# round's new session before any repair (the incremental global route has opened, so it routes the new nets). In
# run R25 the resizer's hold repair, run in the round's session after the incremental global route had opened,
# reported the path from u_fft_engine.product[1].product_re[31]_reg to u_bin_path.g_stage[7].tag[8]_reg/SI
# repaired (worst slack 10.2 ps) without a buffer on it, and the next round's session found it at +2.1 ps again,
# in two rounds running. A flip-flop's output that feeds the next SI pin directly has no other cell to delay, so
# the buffer goes on the SI pin alone.
proc buffer_scan_in_holds {margin tag} {
  global hold_scan_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  set names {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {[string match */SI $name] && [lsearch -exact $names $name] < 0} {
      lappend names $name
      lappend pins $pin
      puts [format "eco: hold buffer for %s, slack %.1f ps" $name [sta::time_sta_ui [$path_end slack]]]
    }
  }
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      flow_error "no pin [get_full_name $pin] to buffer for hold"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $hold_scan_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hold_${tag}_$index -net_name scan_hold_${tag}_net_$index
    incr index
  }
  return $index
}

# a step's figures go to a file of their own, from which the final step writes the table of rounds
proc write_state {index state} {
  global report_dir
  set handle [open $report_dir/eco_state_$index.txt w]
  dict for {key value} $state {
    puts $handle "$key $value"
  }
  close $handle
}

proc read_state {index} {
  global report_dir
  set state {}
  foreach line [split [read [set handle [open $report_dir/eco_state_$index.txt]]][close $handle] \n] {
    if {[regexp {^(\S+) (.*)$} $line -> key value]} {
      dict set state $key $value
    }
  }
  return $state
}

set state [eco_state]
dict for {key value} $state {
  puts [format "eco %s %-26s %s" $start_db $key $value]
}

if {$step eq "round"} {
  # the rounds change only what their repairs need: every cell keeps the master it was routed with, the leakage
  # recovery comes after the last round, and a round removes and places again only the fill beside its changed
  # cells. A round whose detailed routing stops or leaves violations ends the stage with an error.
  write_state [expr {$round - 1}] $state
  if {![eco_needed $state]} {
    set handle [open $build_dir/eco_done w]
    puts $handle "no round after [expr {$round - 1}]"
    close $handle
    puts "eco: targets met after [expr {$round - 1}] rounds"
    finish_checks "eco round $round"
    exit
  }
  set places {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::touched_nets {}
  global_route -start_incremental
  set scan_holds [buffer_scan_in_holds $eco_hold_margin eco$round]
  if {[dict get $state clk_skew_slow_ps] > $skew_budget} {
    balance_clock {} {} 1
  }
  if {[dict get $state early_ports] > 0} {
    align_port_registers $port_tolerance 1 {}
  }
  # the hold cells serve the hold repair alone: R41's first round made a long wire's repeater of an HB1xp67
  # (wire16327, 174 ps and 377 ps of slew on a path into the FFT's read word), and setup fell from -30.1 to -44.3 ps
  set_dont_use $hold_cells
  if {[dict get $state setup_wns_slow_ps] < $eco_setup_margin} {
    eco_repair repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap,sizeup,buffer \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  unset_dont_use $hold_cells
  eco_repair repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_buffer_percent
  set_dont_use $hold_cells
  # the round's own edits can break slew and capacitance limits, and nothing after it repairs them
  eco_repair repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
  # the resizer leaves the scan-enable tree alone (case analysis), so its loads over the target get buffers here
  if {[llength $::scan_enable_pins]} {
    repair_scan_enable $::scan_enable_pins eco$round
  }
  set fill_before [fill_count]
  set cleared [clear_fill_around [round_changes $places $masters] $places]
  incr cleared [legalize_new $places $masters]
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  set fill_placed [expr {$cleared + [fill_count] - $fill_before}]

  # every net of a new, resized or moved cell, and every feed of a changed chain, is routed again
  set nets $::touched_nets
  set changed [round_changes $places $masters]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  set off_access [nets_off_access $nets]
  foreach net [concat $nets $off_access] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [llength $changed] cells new, resized or moved, [llength $nets] nets routed again and\
    [llength $off_access] more whose wires touch a pin away from its access point; $cleared fill cells removed\
    beside the changed cells and $fill_placed placed"
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $report_dir/eco_round${round}_drc.rpt -verbose 1
  set_thread_count $backend_threads
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    flow_error "eco round $round: detailed routing left $violations violations (see $report_dir/eco_round${round}_drc.rpt)"
    finish_checks "eco round $round"
  }
  # the database keeps the router's patches, which extraction drops, so it is written before the extraction
  save_stage eco_round$round
  annotate_parasitics $build_dir/eco_round$round.odb $build_dir/eco_round$round.spef
  finish_checks "eco round $round"
  exit
}

# final step: the state of the last round's database, read in this new session, then leakage recovery. The RVT twins
# keep every pin and shape, so no wire changes and the last extraction stands. Run R19's ECO stage stopped
# (DRT-1231) in a round that followed a swap; here no routing follows one.
if {$round == $eco_rounds && [eco_needed $state]} {
  puts "eco: the $eco_rounds rounds ran out with targets missed"
}
write_state $round $state
file copy -force $build_dir/$start_db.spef $build_dir/eco.spef
set rvt_cells [recover_leakage $leakage_setup_margin $leakage_thresholds $leakage_slew_bound]
set post [eco_state]
foreach key {setup_wns_slow_ps hold_wns_fast_ps hold_wns_slow_ps max_slew_violations max_capacitance_violations} {
  puts [format "eco leakage %-26s %s (was %s)" $key [dict get $post $key] [dict get $state $key]]
}
if {[dict get $post setup_wns_slow_ps] < min($eco_setup_margin, [dict get $state setup_wns_slow_ps])
    || [dict get $post hold_wns_fast_ps] < min(0.0, [dict get $state hold_wns_fast_ps])
    || [dict get $post max_slew_violations] > [dict get $state max_slew_violations]
    || [dict get $post max_capacitance_violations] > [dict get $state max_capacitance_violations]} {
  flow_error "leakage recovery broke setup, hold, slew or capacitance"
}
save_stage eco_final
set state [fresh_electrical $post $build_dir/eco_final.odb $build_dir/eco.spef]
write_state leakage $state
dict for {key value} $state {
  puts [format "eco leakage %-26s %s" $key $value]
}

# the last figures come from a session of its own, as the sign-off's do
foreach key {max_slew_violations max_capacitance_violations scan_enable_over} {
  if {[dict get $state $key] > 0} {
    flow_error "the ECO stage ends with [dict get $state $key] $key"
  }
}
foreach key {setup_wns_slow_ps hold_wns_fast_ps hold_wns_fast_shift_ps} {
  if {[dict get $state $key] < 0} {
    flow_error "the ECO stage ends with $key at [dict get $state $key]"
  }
}
foreach key {hold_wns_fast_ps hold_wns_fast_shift_ps} {
  if {[dict get $state $key] < $eco_hold_floor} {
    puts "eco: $key ends at [dict get $state $key], under the stage's floor of $eco_hold_floor ps"
  }
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_nets > 0} {
  flow_error "$antenna_nets nets break the antenna rules (see $report_dir/eco_antennas.rpt)"
}
check_placement -verbose
check_supply_nets
check_power_grids
file rename -force $build_dir/eco_final.odb $build_dir/eco.odb

set figures [without_fill [design_figures]]
dict set figures eco_rounds $round
dict set figures rvt_cells $rvt_cells
foreach key {max_slew_violations max_capacitance_violations hold_wns_fast_shift_ps} {
  dict set figures $key [dict get $state $key]
}
# neither the Liberty views nor the SDC limit fanout, and the timer's fanout check crashes without a limit
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
report_routed eco [dict merge $figures [clock_figures]]
set handle [open $report_dir/eco.rpt a]
puts $handle "\nstate after   setup_slow  hold_fast  hold_fast_shift  hold_slow  setup_fast  clk_skew  clk_insertion  clk_pin_slew (ps)  slew  cap  scan_en_over"
set rows {}
for {set n 0} {$n <= $round} {incr n} {
  lappend rows "round $n" [read_state $n]
}
lappend rows leakage [read_state leakage]
foreach {index values} $rows {
  set shift [expr {[dict exists $values hold_wns_fast_shift_ps] ? [dict get $values hold_wns_fast_shift_ps] : "-"}]
  puts $handle [format "%-11s %11s %10s %16s %10s %11s %9s %14s %18s %5s %4s %13s" $index [dict get $values setup_wns_slow_ps] \
    [dict get $values hold_wns_fast_ps] $shift [dict get $values hold_wns_slow_ps] [dict get $values setup_wns_fast_ps] \
    [dict get $values clk_skew_slow_ps] [dict get $values clk_insertion_slow_ps] [dict get $values clk_pin_slew_ps] \
    [dict get $values max_slew_violations] [dict get $values max_capacitance_violations] \
    [dict get $values scan_enable_over]]
}
close $handle
finish_checks eco
