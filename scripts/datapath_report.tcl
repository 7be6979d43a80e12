# Where the own-bin datapath sits against the bus pins, and where the worst setup paths run.
# A report, not a check: it prints figures and fails only when it cannot read what it reports on.
# DATAPATH_DB is the database, DATAPATH_SPEF its parasitics, CORNER the corner (SS by default).
source flow/settings.tcl
source flow/lib.tcl
set_thread_count 2

set database $::env(DATAPATH_DB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set paths 20
foreach file [list $database $::env(DATAPATH_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL datapath_report: no file $file"
    exit 1
  }
}

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
# clk and hclk have no common period; their crossings are not timed here
suppress_message STA 1010
foreach lib [concat [corner_libs $vt_flavours $corner] [list $sram_lib]] {
  read_liberty [timing_view $lib]
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/pimc.func.sdc
read_spef $::env(DATAPATH_SPEF)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# the bus pins: ul_in on the west edge, ul_out on the east edge
set bus {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ul_in|ul_out)\[} [$bterm getName] -> port]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    dict lappend bus $port [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
foreach port {ul_in ul_out} {
  if {![dict exists $bus $port]} {
    puts "FAIL datapath_report: no $port pins in $database"
    exit 1
  }
}
proc span {points index} {
  set values [lmap point $points {lindex $point $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set bus_y {}
foreach port {ul_in ul_out} {
  set x [span [dict get $bus $port] 0]
  set y [span [dict get $bus $port] 1]
  lappend bus_y {*}$y
  puts [format "%-7s %3d pins, x %.1f to %.1f um, y %.1f to %.1f um" $port [llength [dict get $bus $port]] {*}$x {*}$y]
}
set bus_low [tcl::mathfunc::min {*}$bus_y]
set bus_high [tcl::mathfunc::max {*}$bus_y]
set west_x [lindex [span [dict get $bus ul_in] 0] 0]
set east_x [lindex [span [dict get $bus ul_out] 0] 1]

# vertical distance of a point from the band that the bus pins span
proc off_bus {y} {
  if {$y < $::bus_low} {
    return [expr {$::bus_low - $y}]
  }
  if {$y > $::bus_high} {
    return [expr {$y - $::bus_high}]
  }
  return 0.0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# registers of the own-bin pipeline, by name prefix, with the rank of the specification's own-bin timing table
set groups [list \
  "E0 ul_in pin register"        {u_bin_path.g_stage[0].} \
  "E1 bus rank 1"                {u_bin_path.g_stage[1].} \
  "E3 basis bins"                {u_bin_path.basis3[} \
  "E4 basis operands"            {u_bin_path.basis4[} \
  "E4 bus rank 4"                {u_bin_path.g_stage[4].} \
  "E6 bus rank 6"                {u_bin_path.g_stage[6].} \
  "E4-E7 subtract, branch 0"     {u_bin_path.u_subtract.g_branch[0].} \
  "E4-E7 subtract, branch 1"     {u_bin_path.u_subtract.g_branch[1].} \
  "E4-E7 subtract, branch 2"     {u_bin_path.u_subtract.g_branch[2].} \
  "E7 bus rank 7"                {u_bin_path.g_stage[7].} \
  "E8 ul_out pin register"       {u_bin_path.ul_out[}]
set members {}
set sta_insts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {label pattern} $groups {
    if {[string first $pattern $name] == 0} {
      dict lappend members $label [centre $inst]
      dict lappend sta_insts $label [$inst getName]
      break
    }
  }
}
puts ""
puts "Registers of the own-bin pipeline (um; off bus: vertical distance of the centroid / the farthest register"
puts "from the bus pins' span; setup: worst slack in ps at the registers' D pins)"
puts [format "%-28s %5s %15s %15s %15s %9s %8s" group regs "centroid x,y" "x span" "y span" "off bus" "setup"]
foreach {label pattern} $groups {
  if {![dict exists $members $label]} {
    puts "FAIL datapath_report: no register matches $pattern"
    exit 1
  }
  set points [dict get $members $label]
  set count [llength $points]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set worst [tcl::mathfunc::max {*}[lmap point $points {off_bus [lindex $point 1]}]]
  # worst setup slack at the group's data pins
  set pins {}
  foreach name [dict get $sta_insts $label] {
    set pin [[sta::find_instance $name] find_pin D]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  set slack "-"
  if {[llength $pins]} {
    set found [find_timing_paths -to $pins -path_delay max]
    if {[llength $found]} {
      set slack [format "%.1f" [sta::time_sta_ui [[lindex $found 0] slack]]]
    }
  }
  puts [format "%-28s %5d %7.1f,%-7.1f %7.1f-%-7.1f %7.1f-%-7.1f %4.1f/%-4.1f %8s" $label $count $cx $cy \
    {*}[span $points 0] {*}[span $points 1] [off_bus $cy] $worst $slack]
}

# the worst setup paths: their ends, the cells' farthest distance from the bus pins' span, and the path's
# Manhattan length from pin to pin
puts ""
puts "Worst $paths setup paths at $corner (func), propagated clocks"
puts [format "%8s %9s %9s %9s  %s" "slack" "length" "off bus" "end x,y" "startpoint -> endpoint"]
set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  puts "FAIL datapath_report: no setup path found"
  exit 1
}
set ends [lrange [lsort -real -index 0 [lmap path_end $ends {list [sta::time_sta_ui [$path_end slack]] $path_end}]] 0 [expr {$paths - 1}]]
foreach entry $ends {
  lassign $entry slack path_end
  # the pins run from the endpoint back to the launching register's clock pin, then up its clock tree
  set length 0.0
  set far 0.0
  set previous ""
  set end ""
  set start ""
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} break
    set point [centre [sta::sta_to_db_inst [$pin instance]]]
    if {$end eq ""} {
      set end [get_full_name $pin]
      set end_point $point
    }
    set start [get_full_name $pin]
    set far [expr {max($far, [off_bus [lindex $point 1]])}]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
    if {[get_property $pin is_register_clock]} break
  }
  puts [format "%8.1f %9.1f %9.1f %9s  %s -> %s" $slack $length $far [format "%.0f,%.0f" {*}$end_point] $start $end]
}
puts "datapath_report: done"
