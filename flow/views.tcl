source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl

# delay of a one-dimensional load table at a load, extrapolated from the end segments
proc table_value {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# write_timing_model gives every clock-to-output arc the late arrival alone. The early model is a copy of the late
# one whose clock-to-output tables are moved by the early less the late arrival at the port, and whose transition
# tables are moved by the early less the late slew. The arrivals are taken as the writer takes them, from clocked
# paths with no derates and no port loads, so the session's SDC is changed and must not be used afterwards.
proc write_early_model {late_lib early_lib library} {
  unset_timing_derate
  set_load 0 [all_outputs]
  sta::worst_slack_cmd max

  # arrivals by port, clock, edge, transition and side
  set arrivals {}
  set slew_shifts {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          # the launching clock edge is read from the path tag, so a tag of another layout matches no arc and stops
          # the view; unclocked paths and paths from input ports carry no clock-to-output arc
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]
              || [[[$path start_path] pin] is_top_level_port]} {
            continue
          }
          set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
          set key [list $name $clock $type $rf $side]
          set time [sta::time_sta_ui [$path arrival]]
          if {[dict exists $arrivals $key]} {
            set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
          }
          dict set arrivals $key $time
        }
        $paths finish
      }
      dict set slew_shifts $name $rf [expr {[get_property $port slew_min_$rf] - [get_property $port slew_max_$rf]}]
    }
  }

  set handle [open $late_lib]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  # moved tables, in the layout that write_timing_model writes
  set early {}
  set moved 0
  set residual 0.0
  set pin ""
  set type ""
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*capacitance : (\S+);} $line -> load]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line -> first second]} {
      set table [expr {$first eq "cell" ? [list delay $second] : [list slew $first]}]
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> index]} {
      set index [split [string map {" " ""} $index] ,]
    } elseif {$type in {rising_edge falling_edge} && [regexp {values\(} $line]} {
      if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        flow_error "unparsed table line at $pin in $late_lib: $line"
        continue
      }
      set values [split [string map {" " ""} $values] ,]
      lassign $table kind rf
      set key [list $pin $clock $type $rf]
      if {$kind eq "slew"} {
        set shift [dict get $slew_shifts $pin $rf]
      } elseif {![dict exists $arrivals [list {*}$key max]] || ![dict exists $arrivals [list {*}$key min]]} {
        flow_error "no early or late arrival at $pin for its $clock $type $rf arc"
        continue
      } else {
        set late [dict get $arrivals [list {*}$key max]]
        set shift [expr {[dict get $arrivals [list {*}$key min]] - $late}]
        set residual [expr {max($residual, abs([table_value $index $values $load] - $late))}]
        dict unset arrivals [list {*}$key min]
        incr moved
      }
      set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
    }
    lappend early $line
  }

  # every early arrival must have found its arc
  dict for {key time} $arrivals {
    if {[lindex $key end] eq "min"} {
      flow_error "early [lindex $key 3] arrival at [lindex $key 0] from [lindex $key 1] has no arc in $late_lib"
    }
  }
  if {!$moved} {
    flow_error "$late_lib has no clock-to-output arc"
  }

  set handle [open $early_lib w]
  puts $handle [join $early \n]
  close $handle
  return [format "early model: %d clock-to-output tables moved, late tables within %.2f ps of the late arrival" \
    $moved $residual]
}

# dev_views.tcl and the early model's bad case source this file for the procs alone
if {[info exists early_model_procs]} {
  return
}

# VIEW is abstract (LEF, netlist, SDC) or one corner (SS, TT, FF); each corner runs in a session of its own,
# because with several corners loaded every view takes the slow clock-to-output
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $backend_threads

if {$view eq "abstract"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  # physical-only cells carry no timing and are left out of the netlist
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$design.v
  read_libraries
  set ::clock_tree_built 1
  read_sdc constraints/pimc.func.sdc
  write_sdc $view_dir/$design.sdc
  exit
}

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [corner_libs $vt_flavours $view] [list $sram_lib]] {
  read_liberty [timing_view $lib]
}
read_db $build_dir/final.odb

# the port's driving cell would count into every arc of the model, so the SDC is read without it
set skipped_drivers 0
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::clock_tree_built 1
read_sdc constraints/pimc.func.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
if {!$skipped_drivers} {
  flow_error "the SDC set no driving cell to leave out"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$view.spef
read_spef $view_dir/${design}_$view.spef

# late model, then the early one beside it
set late_lib $view_dir/${design}_$view.lib
set early_lib $view_dir/${design}_${view}_early.lib
write_timing_model -library_name ${design}_$view -cell_name $design $late_lib.tmp
report_checks -path_delay min_max -format summary > $view_dir/${design}_$view.rpt
set summary [write_early_model $late_lib.tmp $early_lib.tmp ${design}_${view}_early]
puts $summary
set handle [open $view_dir/${design}_$view.rpt a]
puts $handle $summary
close $handle
finish_checks "views $view"

# the late model is the target of the make rule, so it is renamed last
file rename -force $early_lib.tmp $early_lib
file rename -force $late_lib.tmp $late_lib
