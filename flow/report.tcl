proc slack_ps {scene side} {
  format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns_ps {scene side} {
  format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# cell counts, area, utilization and Vt share
proc design_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create cells 0 macros 0 taps 0 flops 0 buffers 0 slvt 0]
  set areas [dict create cells 0.0 macros 0.0 taps 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } else {
      set kind cells
      if {[string match *_SL $name]} {
        dict incr counts slvt
      }
      if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flops
      }
      if {[string match BUF* $name] || [string match HB* $name]} {
        dict incr counts buffers
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set used [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]}]
  dict set figures core_area_um2 [format %.1f $core_area]
  dict set figures cells [dict get $counts cells]
  dict set figures cell_area_um2 [format %.1f [dict get $areas cells]]
  dict set figures flops [dict get $counts flops]
  dict set figures buffers [dict get $counts buffers]
  dict set figures taps_and_endcaps [dict get $counts taps]
  dict set figures macros [dict get $counts macros]
  dict set figures macro_area_um2 [format %.1f [dict get $areas macros]]
  dict set figures utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]
  dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  return $figures
}

# figures and worst paths of a stage, at the slow corner for setup and the fast corner for hold
proc report_stage {stage} {
  global report_dir
  estimate_parasitics -placement
  set figures [design_figures]
  dict set figures setup_wns_slow_ps [slack_ps slow max]
  dict set figures setup_tns_slow_ps [tns_ps slow max]
  dict set figures hold_wns_fast_ps [slack_ps fast min]
  dict set figures hold_tns_fast_ps [tns_ps fast min]
  dict set figures hold_wns_slow_ps [slack_ps slow min]
  dict set figures setup_wns_fast_ps [slack_ps fast max]

  set handle [open $report_dir/$stage.rpt w]
  dict for {key value} $figures {
    puts $handle [format "%-22s %s" $key $value]
  }
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format summary >> $report_dir/$stage.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format summary >> $report_dir/$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_hold_paths.rpt
  dict for {key value} $figures {
    puts [format "%s %-22s %s" $stage $key $value]
  }
  return $figures
}

# boxes for the layout picture, one object a line with its kind and corners in dbu
proc write_picture_boxes {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  puts $handle "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
  set die [$block getDieArea]
  puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match *_SL $name]} {
      set kind slvt
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          puts $handle "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $handle
}
