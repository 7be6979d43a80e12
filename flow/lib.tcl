# the timer passes no rising edge through an ICG whose enable or test enable is held at 1, because of a condition on
# its clock arc, so the flow reads a copy of each sequential library without that condition, as signoff does
proc timing_view {lib} {
  global build_dir
  if {![string match *SEQ* $lib]} {
    return $lib
  }
  set copy $build_dir/lib/[file tail $lib]
  if {![file exists $copy]} {
    file mkdir $build_dir/lib
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set handle [open $copy.[pid] w]
    puts -nonewline $handle [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    close $handle
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

proc read_libraries {} {
  global slow_libs fast_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1140
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow [timing_view $lib]
  }
  foreach lib $fast_libs {
    read_liberty -corner fast [timing_view $lib]
  }
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
}

proc set_parasitic_layers {} {
  global platform_dir signal_layers clock_layers clock_wire_layer m8_m9_resistance
  source $platform_dir/setRC.tcl
  # the platform estimates clock wires at 51 ohm/um, the tree is built on M5 with 19
  set_wire_rc -clock -layer $clock_wire_layer
  # the platform gives M8 and M9 no resistance, which stops the power grid analysis
  foreach {layer resistance} $m8_m9_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc open_stage {stage {mode func}} {
  global build_dir threads dont_use_place hold_cells
  set_thread_count $threads
  read_libraries
  read_db $build_dir/$stage.odb
  watch_names
  read_sdc constraints/pimc.$mode.sdc
  set_parasitic_layers
  set_dont_use $dont_use_place
  unset_dont_use $hold_cells
}

# an SDC query whose pattern matches nothing fails the stage
proc watch_names {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    proc ::$command {args} [string map [list @ $command] {
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter -hsc}} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          set patterns [concat $patterns $word]
        }
      }
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern $patterns {
          if {![llength [::sta::@ -quiet {*}$flags [list $pattern]]]} {
            flow_error "@ $pattern matches nothing"
          }
        }
      }
      return [::sta::@ {*}$args]
    }]
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

proc srams {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc flow_error {message} {
  puts "FLOW-ERROR: $message"
  incr ::flow_errors
}

# a failed stage leaves its database beside the last good one for inspection
proc finish_checks {stage} {
  global build_dir
  if {$::flow_errors > 0} {
    puts "$stage: $::flow_errors check(s) failed"
    if {[file exists $build_dir/$stage.odb]} {
      file delete $build_dir/$stage.odb
    }
    if {[ord::get_db_block] ne "NULL" && ![string match "* *" $stage]} {
      write_db $build_dir/$stage.failed.odb
    }
    exit 1
  }
  puts "$stage: checks passed"
}

set flow_errors 0

# every sram inside the core, on the manufacturing grid, overlapping no other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [srams] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow_error "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      flow_error "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        flow_error "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength [srams]] == 0} {
    flow_error "no sram found"
  }
}

# every supply pin on a supply net of its kind
proc check_supply_nets {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        flow_error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        flow_error "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
}

# every shape and placed instance joined to the supply pins
proc check_power_grids {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_error "$net grid: $message"
    }
  }
}

# the timer finds no unconstrained endpoint, unclocked register or loop, and a port without a delay is
# either false or bounded by set_max_delay on every path, as for the asynchronous resets
proc check_constraints {mode} {
  global report_dir
  set file $report_dir/check_setup_$mode.rpt
  check_setup -verbose > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set kind ""
  foreach line $lines {
    if {[string match Warning:* $line] || [string match Error:* $line]} {
      if {[string match "*input ports missing set_input_delay*" $line]} {
        set kind input
      } elseif {[string match "*output ports missing set_output_delay*" $line]} {
        set kind output
      } else {
        set kind other
        flow_error "$mode: [string trim $line] (see $file)"
      }
    } elseif {$kind in {input output} && [string trim $line] ne ""} {
      set port [get_ports [string trim $line]]
      sta::redirect_string_begin
      if {$kind eq "input"} {
        report_checks -from $port -unconstrained -format end
      } else {
        report_checks -to $port -unconstrained -format end
      }
      set paths [sta::redirect_string_end]
      if {[string match "*group unconstrained*" $paths]} {
        flow_error "$mode: [string trim $line] has no $kind delay and an unconstrained path"
      }
    }
  }
}
