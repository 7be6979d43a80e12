# the scan-enable tree: the nets from the scan_en port through buffers and inverters, and the slew at their loads.
# Both modes hold scan_en constant, so no path is timed on the tree and the resizer leaves it alone; only the kit's
# transition limit, 0.32 ns at every SE pin and buffer input of the tree at each corner, applies to it.

# the ECO stage holds the routed slews at the tree's loads 10% below the limit, in ps
set scan_enable_slew_target 288
set scan_enable_buffer BUFx8_ASAP7_75t_L

proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    flow_error "no scan_en port or net"
    return {}
  }
  set todo [list [$port getNet]]
  set nets {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# the loads of the tree whose slew on the loaded parasitics is above the target: a list of {net pin slew_ps}
proc scan_enable_over {target} {
  set found {}
  foreach net [scan_enable_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        flow_error "the timer has no pin $name of the scan-enable tree"
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew > $target} {
        lappend found [list [$net getName] $name [expr {$slew eq "" ? "none" : [format %.1f $slew]}]]
      }
    }
  }
  return $found
}

# each net of the tree with loads over the target gets a buffer that drives those loads, at their centroid; the
# ECO stage then places it among the locked cells and routes its nets
proc repair_scan_enable {over tag} {
  global scan_enable_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set by_net {}
  foreach entry $over {
    lassign $entry net pin slew
    dict lappend by_net $net $pin
  }
  set index 0
  dict for {net pins} $by_net {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach name $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        flow_error "no pin $name to repair on the scan-enable tree"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads [sta::find_pin $name]
    }
    if {![llength $loads]} continue
    set x [expr {$sum_x / [llength $loads] / $dbu}]
    set y [expr {$sum_y / [llength $loads] / $dbu}]
    insert_buffer -net $net -load_pins $loads -buffer_cell $scan_enable_buffer -location [list $x $y] \
      -buffer_name scan_en_${tag}_$index -net_name scan_en_${tag}_net_$index
    puts [format "scan enable: %s drives %d loads of %s at (%.1f, %.1f)" scan_en_${tag}_$index [llength $loads] $net $x $y]
    incr index
  }
  return $index
}
