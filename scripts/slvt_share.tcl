source flow/settings.tcl

set database $::env(SLVT_DB)
if {![file exists $database]} {
  puts "FAIL slvt_share: no database $database"
  exit 1
}
read_db $database

# logic cells by Vt flavour, without macros, taps, fill and decaps
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set areas [dict create LVT 0.0 SLVT 0.0 RVT 0.0 other 0.0]
set others {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[string match *_ASAP7_75t_SL $name]} {
    set flavour SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set flavour LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    set flavour RVT
  } else {
    set flavour other
    dict incr others $name
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL slvt_share: no logic cell in $database"
  exit 1
}
puts "Vt mix of $database"
puts [format "%-6s %8s %8s %10s" flavour cells share area_um2]
foreach flavour {LVT SLVT RVT other} {
  puts [format "%-6s %8d %7.1f%% %10.1f" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour]]
}
dict for {name count} $others {
  puts "  other: $name $count"
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $slvt_max_pct} {
  puts [format "FAIL slvt_share: %.1f%% of %d cells are SLVT (limit %d%%)" $share $total $slvt_max_pct]
  exit 1
}
puts [format "PASS slvt_share: %.1f%% of %d cells are SLVT (limit %d%%)" $share $total $slvt_max_pct]
