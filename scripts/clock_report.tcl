source flow/settings.tcl
source flow/lib.tcl
set build_dir build/checks
set_thread_count 2

set database $::env(CLOCK_DB)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set insertion_limit 350
set skew_limit 80
set slew_limit 60
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

if {![file exists $database]} {
  puts "FAIL clock_report: no database $database"
  exit 1
}

# one corner a session
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [corner_libs $vt_flavours $corner] [list $sram_lib]] {
  read_liberty [timing_view $lib]
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/pimc.$mode.sdc
set_parasitic_layers

# given parasitics, or a routed clock extracted and a placed one estimated
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
  set parasitics "from [string map [list CORNER $corner] $::env(CLOCK_SPEF)]"
} elseif {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# derated as constrained, common path pessimism removed
set sta_crpr_enabled 1
report_worst_slack -max

proc arrival_ps {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# registers and sram clock pins of each clock
set latencies {}
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set late [arrival_ps $pin max]
  set early [arrival_ps $pin min]
  if {[llength $clocks] != 1 || $late eq "" || $early eq ""} {
    incr unclocked
    continue
  }
  set inst [$pin instance]
  set kind flops
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set kind srams
  }
  dict lappend latencies [get_name $clocks] [list $late $early [get_full_name $pin] $kind]
  dict set sinks [get_full_name $inst] [list [get_name $clocks] $late $early [[sta::sta_to_db_pin $pin] getNet] $inst]
}
verdict unclocked_sinks [expr {$unclocked == 0}] "$unclocked register clock pins without exactly one clock"

# tree pins from the root down to each sink
set net_paths {}
proc net_path {net} {
  global net_paths
  set name [$net getName]
  if {![dict exists $net_paths $name]} {
    set driver [$net getFirstOutput]
    set path {}
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
      set path [concat [net_path [$input getNet]] [list [$inst getName]/[[$driver getMTerm] getName]]]
    }
    dict set net_paths $name $path
  }
  return [dict get $net_paths $name]
}

# pessimism credit of two sinks, the late less the early arrival at the last tree pin they share
set credits {}
proc crpr {source target} {
  global sinks credits
  set common ""
  foreach source_pin [net_path [lindex [dict get $sinks $source] 3]] target_pin [net_path [lindex [dict get $sinks $target] 3]] {
    if {$source_pin ne $target_pin} {
      break
    }
    set common $source_pin
  }
  if {$common eq ""} {
    return 0.0
  }
  if {![dict exists $credits $common]} {
    set pin [sta::find_pin $common]
    dict set credits $common [expr {[arrival_ps $pin max] - [arrival_ps $pin min]}]
  }
  return [dict get $credits $common]
}

# worst setup skew between two sinks of a clock that share a data path
# report_clock_skew also takes clock gates as targets, whose clock pins sit halfway up the tree, so the pairs are found
# here from the timer's arrivals and CRPR. Sources are taken latest first until none can beat the worst pair.
set skews {}
foreach clock {clk hclk} {
  set order {}
  set earliest ""
  dict for {inst sink} $sinks {
    lassign $sink sink_clock late early
    if {$sink_clock eq $clock} {
      lappend order [list $late $inst]
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
  }
  set worst_pair ""
  foreach source [lsort -real -decreasing -index 0 $order] {
    lassign $source late inst
    if {$worst_pair ne "" && $late - $earliest <= [lindex $worst_pair 0]} {
      break
    }
    set outputs [get_pins -of_objects [lindex [dict get $sinks $inst] 4] -filter "direction==output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      set target [get_full_name [$endpoint instance]]
      if {![dict exists $sinks $target]} {
        continue
      }
      lassign [dict get $sinks $target] target_clock target_late target_early
      if {$target_clock ne $clock || ($worst_pair ne "" && $late - $target_early <= [lindex $worst_pair 0])} {
        continue
      }
      set credit [crpr $inst $target]
      set skew [expr {$late - $target_early - $credit}]
      if {$worst_pair eq "" || $skew > [lindex $worst_pair 0]} {
        set worst_pair [list $skew $inst $late $target $target_early $credit]
      }
    }
  }
  if {$worst_pair ne ""} {
    dict set skews $clock $worst_pair
  }
}

# the timer's own worst pair, to hold the figures above to it
# The derates must not change after the timing update above, because report_clock_skew then reads stale latencies.
sta::redirect_string_begin
report_clock_skew -setup -digits 2
set skew_report [sta::redirect_string_end]

# the timer adds the setup uncertainty to its skew, which is taken out again
set timer_skews {}
foreach line [split $skew_report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set uncertainty 0.0
  }
  regexp {target latency (\S+)/[^/ ]+ [v^]$} $line -> target
  regexp {^\s*(\S+) clock uncertainty$} $line -> uncertainty
  if {[regexp {^\s*(\S+) setup skew$} $line -> value]} {
    dict set timer_skews $clock [list [expr {$value - $uncertainty}] $target]
  }
}

# each sink counts in the mean midway between its early and late arrival
proc print_row {label sinks early_source late_source skew} {
  set sorted [lsort -real -index 0 $sinks]
  set sum 0.0
  set earliest ""
  foreach sink $sorted {
    set early [expr {[lindex $sink 1] - $early_source}]
    set sum [expr {$sum + ([lindex $sink 0] - $late_source + $early) / 2}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  set latest [expr {[lindex $sorted end 0] - $late_source}]
  set skew_text [expr {$skew eq "" ? "-" : [format %.1f $skew]}]
  puts [format "%-10s %7d %9.1f %9.1f %9.1f %9s  %s" $label [llength $sorted] $earliest [expr {$sum / [llength $sorted]}] \
    $latest $skew_text [lindex $sorted end 2]]
  return $latest
}

# a port net that reaches many sinks directly has no tree
foreach clock {clk hclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$port_net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      incr direct
    }
  }
  verdict ${clock}_tree [expr {$direct <= 32}] "$direct register clock pins on the $clock port net"
}

puts "\nclock report at $corner in $mode, $database, parasitics $parasitics, derated as constrained, CRPR [expr {[sta::crpr_enabled] ? "on" : "off"}]"
puts [format "%-10s %7s %9s %9s %9s %9s  %s" clock sinks early_ps mean_ps late_ps skew_ps "latest sink"]
set figures {}
foreach clock {clk hclk} {
  set root [sta::find_pin $clock]
  set late_source [arrival_ps $root max]
  set early_source [arrival_ps $root min]

  if {![dict exists $latencies $clock] || $late_source eq ""} {
    verdict ${clock}_sinks 0 "no sink is clocked by $clock"
    continue
  }
  set clock_sinks [dict get $latencies $clock]
  set skew ""
  if {[dict exists $skews $clock]} {
    set skew [lindex [dict get $skews $clock] 0]
  }
  dict set figures $clock [list [print_row $clock $clock_sinks $early_source $late_source $skew] $skew]

  # flops and srams apart, where a clock has both
  set kinds {}
  foreach sink $clock_sinks {
    dict lappend kinds [lindex $sink 3] $sink
  }
  if {[dict size $kinds] > 1} {
    dict for {kind members} $kinds {
      print_row "$clock $kind" $members $early_source $late_source ""
    }
  }
}
dict for {clock pair} $skews {
  lassign $pair skew source late target early credit
  puts [format "%s skew %.1f ps from %s (late %.1f ps) to %s (early %.1f ps), CRPR %.1f ps" \
    $clock $skew $source $late $target $early $credit]
}
dict for {clock pair} $timer_skews {
  lassign $pair skew target
  puts [format "%s skew %.1f ps in report_clock_skew, to %s" $clock $skew $target]
}

# equal to the timer's skew where its target is a sink, and never above it
dict for {clock pair} $timer_skews {
  lassign $pair timer_skew timer_target
  set skew [expr {[dict exists $skews $clock] ? [lindex [dict get $skews $clock] 0] : ""}]
  set floor [expr {[dict exists $sinks $timer_target] ? $timer_skew - 0.1 : 0}]
  verdict ${clock}_skew_timer [expr {$skew ne "" && $skew >= $floor && $skew <= $timer_skew + 0.1}] \
    [format "%s ps from the sinks, %.1f ps in report_clock_skew" [expr {$skew eq "" ? "none" : [format %.1f $skew]}] $timer_skew]
}
puts ""

# late stage delays from the pin to the latest clk sink, through every tree cell and clock gate
set latest [lindex [lsort -real -index 0 [dict get $latencies clk]] end 2]
set stages {}
set pin [sta::sta_to_db_pin [get_pins $latest]]
while {[set driver [[$pin getNet] getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] [arrival_ps $output max]]]
  set pin [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
}
set source [arrival_ps [sta::find_pin clk] max]
set previous $source
puts [format "%-44s %-22s %9s %9s" "stage to $latest" cell late_ps stage_ps]
foreach stage [concat $stages [list [list $latest sink [arrival_ps [get_pins $latest] max]]]] {
  lassign $stage name master arrival
  puts [format "%-44s %-22s %9.1f %9.1f" $name $master [expr {$arrival - $source}] [expr {$arrival - $previous}]]
  set previous $arrival
}
puts ""

# slew at every register and sram clock pin, held at every corner and mode
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  incr pins
  if {$slew > $slew_limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
verdict clock_pin_slew [expr {$pins > 0 && $over == 0}] \
  [format "worst %.1f ps at %s, %d of %d pins over %d ps, at %s in %s" $worst $worst_pin $over $pins $slew_limit $corner $mode]

# limits hold at the slow corner
if {$corner eq "SS"} {
  lassign [dict get $figures clk] insertion skew
  verdict clk_insertion [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps at SS in %s, late and derated (limit %d ps)" $insertion $mode $insertion_limit]
  if {$skew eq ""} {
    verdict clk_skew 0 "no pair of clk sinks with a data path found at SS in $mode"
  } else {
    verdict clk_skew [expr {$skew <= $skew_limit}] \
      [format "%.1f ps at SS in %s, derated with CRPR (limit %d ps)" $skew $mode $skew_limit]
  }
}

if {$failures > 0} {
  puts "clock_report $corner: $failures check(s) failed"
  exit 1
}
puts "clock_report $corner: checks passed"
