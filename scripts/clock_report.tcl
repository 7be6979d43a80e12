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

# insertion is quoted without on-chip variation, as the chip budgets it
unset_timing_derate

# the arrivals are read once the timing is updated
report_worst_slack -max

proc arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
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
  set arrival [arrival_ps $pin]
  if {[llength $clocks] != 1 || $arrival eq ""} {
    incr unclocked
    continue
  }
  set kind flops
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind srams
  }
  dict lappend latencies [get_name $clocks] [list $arrival [get_full_name $pin] $kind]
}
verdict unclocked_sinks [expr {$unclocked == 0}] "$unclocked register clock pins without exactly one clock"

proc print_row {label sinks source} {
  set sorted [lsort -real -index 0 $sinks]
  set sum 0.0
  foreach sink $sorted {
    set sum [expr {$sum + [lindex $sink 0] - $source}]
  }
  set low [expr {[lindex $sorted 0 0] - $source}]
  set high [expr {[lindex $sorted end 0] - $source}]
  puts [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f  %s" $label [llength $sorted] $low [expr {$sum / [llength $sorted]}] \
    $high [expr {$high - $low}] [lindex $sorted end 1]]
  return [list $high [expr {$high - $low}]]
}

puts "\nclock report at $corner in $mode, $database, parasitics $parasitics, no derates"
puts [format "%-10s %7s %9s %9s %9s %9s  %s" clock sinks min_ps mean_ps max_ps skew_ps "latest sink"]
set figures {}
foreach clock {clk hclk} {
  set root [sta::find_pin $clock]
  set source [arrival_ps $root]

  # a port net that reaches many sinks directly has no tree
  set direct 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $root]] {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct > 32} {
    verdict ${clock}_tree 0 "$direct register clock pins hang on the $clock port net"
  }

  if {![dict exists $latencies $clock] || $source eq ""} {
    verdict ${clock}_sinks 0 "no sink is clocked by $clock"
    continue
  }
  set sinks [dict get $latencies $clock]
  dict set figures $clock [print_row $clock $sinks $source]

  # flops and srams apart, where a clock has both
  set kinds {}
  foreach sink $sinks {
    dict lappend kinds [lindex $sink 2] $sink
  }
  if {[dict size $kinds] > 1} {
    dict for {kind members} $kinds {
      print_row "$clock $kind" $members $source
    }
  }
}
puts ""

# stage delays from the pin to the latest clk sink, through every tree cell and clock gate
set latest [lindex [lsort -real -index 0 [dict get $latencies clk]] end 1]
set stages {}
set pin [sta::sta_to_db_pin [get_pins $latest]]
while {[set driver [[$pin getNet] getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] [arrival_ps $output]]]
  set pin [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
}
set source [arrival_ps [sta::find_pin clk]]
set previous $source
puts [format "%-44s %-22s %9s %9s" "stage to $latest" cell arrival_ps stage_ps]
foreach stage [concat $stages [list [list $latest sink [arrival_ps [get_pins $latest]]]]] {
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
if {$corner eq "SS" && [dict exists $figures clk]} {
  lassign [dict get $figures clk] insertion skew
  verdict clk_insertion [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps at SS (limit %d ps)" $insertion $insertion_limit]
  verdict clk_skew [expr {$skew <= $skew_limit}] [format "%.1f ps at SS (limit %d ps)" $skew $skew_limit]
}

if {$failures > 0} {
  puts "clock_report $corner: $failures check(s) failed"
  exit 1
}
puts "clock_report $corner: checks passed"
