set block [ord::get_db_block]

proc driving_flop {net} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $inst
    }
    if {![string match INV* $master] && ![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# clock domain of every flop, and the scan flops among them
set clock_of {}
set domain {}
foreach {clock chains} $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict set clock_of $inst $clock
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict exists $domain $inst]} {
        flow_error "[$inst getName] is clocked by both [dict get $domain $inst] and $clock"
      }
      dict set domain $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    flow_error "[$inst getName] has no clock"
  }
}

# a synchronizer's first stage is followed by its second, so no chain ends on it or fans it out
set source {}
set fed {}
dict for {inst clock} $domain {
  set driver [driving_flop [[$inst findITerm D] getNet]]
  dict set source $inst $driver
  if {$driver ne ""} {
    dict lappend fed $driver $inst
  }
}
set follower {}
set leader {}
dict for {inst clock} $domain {
  set driver [dict get $source $inst]
  if {$driver eq "" || ![dict exists $clock_of $driver] || [dict get $clock_of $driver] eq $clock} continue
  set second ""
  if {[dict exists $fed $inst]} {
    foreach other [dict get $fed $inst] {
      if {[dict get $domain $other] eq $clock} {
        set second $other
      }
    }
  }
  if {$second eq ""} {
    flow_error "synchronizer [$inst getName] has no second stage"
    continue
  }
  dict set follower $inst $second
  dict set leader $second $inst
}

# order by location, in columns of equal length, up one half of each column and down the other
proc column_order {units} {
  set xs {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} {
      lappend up $unit
    } else {
      lappend down $unit
    }
  }
  return [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]
}

set chain 0
set report {}
foreach {clock chains} $scan_clocks {
  set units {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock ne $clock || [dict exists $leader $inst]} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    lappend units [list $x $y $members]
  }
  set units [lsort -integer -index 0 $units]
  set flops [dict size [dict filter $domain value $clock]]
  set taken 0
  for {set column 0} {$column < $chains} {incr column} {
    set column_units {}
    set goal [expr {round(double($flops) * ($column + 1) / $chains)}]
    while {$taken < $goal && [llength $units]} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend column_units $unit
      incr taken [llength [lindex $unit 2]]
    }

    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      flow_error "no scan ports for chain $chain"
      incr chain
      continue
    }
    set net [$port_in getNet]
    set names {}
    foreach unit [column_order $column_units] {
      foreach inst [lindex $unit 2] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        lappend names [$inst getName]
      }
    }

    # scan_out is tied low in the netlist, so the port moves to the chain and the tie is dropped
    set old [$port_out getNet]
    $port_out disconnect
    $port_out connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} break
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }

    lappend report [list $chain $clock [llength $names] $names]
    incr chain
  }
}

set handle [open $report_dir/scan_chains.rpt w]
puts $handle [format "%-6s %-6s %6s" chain clock flops]
foreach entry $report {
  puts $handle [format "%-6s %-6s %6d" {*}[lrange $entry 0 2]]
}
foreach entry $report {
  puts $handle "\nchain [lindex $entry 0] ([lindex $entry 1]), scan_in\[[lindex $entry 0]\] to scan_out\[[lindex $entry 0]\]"
  foreach name [lindex $entry 3] {
    puts $handle "  $name"
  }
}
close $handle
puts "scan: [llength $report] chains stitched"
