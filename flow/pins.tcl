set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set horizontal [$tech findLayer $pin_layer_horizontal]
set vertical [$tech findLayer $pin_layer_vertical]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    flow_error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc spread {count low high} {
  set step [expr {double($high - $low) / $count}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {round($low + ($i + 0.5) * $step)}]
  }
  return $positions
}

# supply straps on the vertical pin layer reach the north and south edges
set strap_keepout [expr {2 * [$vertical getSpacing] + [$vertical getWidth] / 2}]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $vertical} {
        lappend blocked [list [expr {[$box xMin] - $strap_keepout}] [expr {[$box xMax] + $strap_keepout}]]
      }
    }
  }
}
lassign [[$block findTrackGrid $vertical] getGridPatternX 0] column_origin column_count column_step
set used_columns {}

proc free_column {x} {
  global column_origin column_step blocked used_columns
  set index [expr {round(double($x - $column_origin) / $column_step)}]
  for {set offset 0} {$offset < 1000} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      set column [expr {$column_origin + $candidate * $column_step}]
      if {[dict exists $used_columns $candidate]} continue
      set free 1
      foreach interval $blocked {
        if {$column >= [lindex $interval 0] && $column <= [lindex $interval 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        foreach near [list [expr {$candidate - 1}] $candidate [expr {$candidate + 1}]] {
          dict set used_columns $near 1
        }
        return $column
      }
    }
  }
  flow_error "no free $::pin_layer_vertical track near [microns $x]"
  return $x
}

proc put_vertical {names xs y} {
  global pin_layer_vertical pin_length vertical
  foreach name $names x $xs {
    place_pin -pin_name $name -layer $pin_layer_vertical -force_to_die_boundary \
      -location [list [microns [free_column $x]] [microns $y]] \
      -pin_size [list [microns [$vertical getWidth]] $pin_length]
  }
}

proc put_horizontal {names ys x} {
  global pin_layer_horizontal pin_length horizontal
  foreach name $names y $ys {
    place_pin -pin_name $name -layer $pin_layer_horizontal -force_to_die_boundary \
      -location [list [microns $x] [microns $y]] \
      -pin_size [list $pin_length [microns [$horizontal getWidth]]]
  }
}

# bus, west to east across the band, each ul_out bit level with its ul_in bit
set band_bottom $core_bottom
set band_top $core_top
foreach inst [srams] {
  set box [$inst getBBox]
  if {[$box yMin] == $south_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
lassign [[$block findTrackGrid $horizontal] getGridPatternY 0] row_origin row_count row_step
set bus_in [port_names {ul_in*}]
set bus_out [port_names {ul_out*}]
if {[llength $bus_in] != [llength $bus_out]} {
  flow_error "ul_in and ul_out differ in width"
}
set bus_rows {}
foreach y [spread [llength $bus_in] $band_bottom $band_top] {
  lappend bus_rows [expr {$row_origin + round(double($y - $row_origin) / $row_step) * $row_step}]
}
put_horizontal $bus_in $bus_rows $core_left
put_horizontal $bus_out $bus_rows $core_right

# basis, branch b above its pair of capture buffers
set die [$block getDieArea]
set samples [port_names {bas_iq*}]
set lanes [expr {[llength $samples] / $branches}]
for {set branch 0} {$branch < $branches} {incr branch} {
  set left [lindex $pair_left $branch]
  put_vertical [lrange $samples [expr {$branch * $lanes}] [expr {($branch + 1) * $lanes - 1}]] \
    [spread $lanes $left [expr {$left + $pair_width}]] [$die yMax]
}
set strobes [concat [port_names bas_valid] [port_names bas_sos] [port_names {bas_sym*}]]
put_vertical $strobes [spread [llength $strobes] $core_left $north_start] [$die yMax]

# clock over the logic rows east of the south srams, the rest of the south pins beyond it
set clock_x [expr {$south_end + round($clock_pin_offset * $dbu)}]
put_vertical clk [list $clock_x] [$die yMin]
set south_pins {}
foreach pattern {rst_n hclk hresetn scan_en scan_in* scan_out* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite
                 ahb_hsize* ahb_hwdata* ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp} {
  set south_pins [concat $south_pins [port_names $pattern]]
}
put_vertical $south_pins \
  [spread [llength $south_pins] [expr {$clock_x + round($clock_pin_offset * $dbu)}] $core_right] [$die yMin]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  flow_error "pins left unplaced: $unplaced"
}
