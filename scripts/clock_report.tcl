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
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set late [arrival_ps $pin max]
  set early [arrival_ps $pin min]
  if {[llength $clocks] != 1 || $late eq "" || $early eq ""} {
    incr unclocked
    continue
  }
  set kind flops
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind srams
  }
  dict lappend latencies [get_name $clocks] [list $late $early [get_full_name $pin] $kind]
}
verdict unclocked_sinks [expr {$unclocked == 0}] "$unclocked register clock pins without exactly one clock"

# worst setup skew of each clock between registers that share a data path
# The derates must not change after the timing update above, because report_clock_skew then reads stale latencies.
sta::redirect_string_begin
report_clock_skew -setup -digits 2
set skew_report [sta::redirect_string_end]

# The timer adds the setup uncertainty to its skew. It is taken out again, because the skew limit is for the tree alone.
set skews {}
foreach line [split $skew_report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set terms {}
  } elseif {[regexp {^\s*(-?[0-9.]+) (source latency|target latency) (\S+)} $line -> value term pin]} {
    dict set terms $term [list $value $pin]
  } elseif {[regexp {^\s*(-?[0-9.]+) (clock uncertainty|CRPR)$} $line -> value term]} {
    dict set terms $term [list $value]
  } elseif {[regexp {^\s*(-?[0-9.]+) setup skew$} $line -> value]} {
    set uncertainty [expr {[dict exists $terms "clock uncertainty"] ? [lindex [dict get $terms "clock uncertainty"] 0] : 0}]
    lassign [dict get $terms "source latency"] source_latency source_pin
    lassign [dict get $terms "target latency"] target_latency target_pin
    dict set skews $clock [list [expr {$value - $uncertainty}] $source_pin $source_latency $target_pin \
      [expr {0 - $target_latency}] [expr {0 - [lindex [dict get $terms CRPR] 0]}] $uncertainty]
  }
}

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
  set sinks [dict get $latencies $clock]
  set skew ""
  if {[dict exists $skews $clock]} {
    set skew [lindex [dict get $skews $clock] 0]
  }
  dict set figures $clock [list [print_row $clock $sinks $early_source $late_source $skew] $skew]

  # flops and srams apart, where a clock has both
  set kinds {}
  foreach sink $sinks {
    dict lappend kinds [lindex $sink 3] $sink
  }
  if {[dict size $kinds] > 1} {
    dict for {kind members} $kinds {
      print_row "$clock $kind" $members $early_source $late_source ""
    }
  }
}
dict for {clock pair} $skews {
  lassign $pair skew source_pin source_latency target_pin target_latency crpr uncertainty
  puts [format "%s skew %.1f ps from %s (late %.1f ps) to %s (early %.1f ps), CRPR %.1f ps, uncertainty %.1f ps left out" \
    $clock $skew $source_pin $source_latency $target_pin $target_latency $crpr $uncertainty]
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
    verdict clk_skew 0 "the timer reports no skew for clk at SS in $mode"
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
