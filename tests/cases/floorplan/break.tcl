# generates the bad input of check-floorplan-bad, a copy of the placed design in which the first spectrum
# buffer is turned by 180 degrees and ul_out[5] is moved 1.5 um off the level of ul_in[5]
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {(?:^|\.)u_spec0\.} [$inst getName]]} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
  }
}

set pin [lindex [[$block findBTerm {ul_out[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 1.5}]
place_pin -pin_name {ul_out[5]} -layer [[$box getTechLayer] getName] -location [list $x $y] \
  -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] -force_to_die_boundary

write_db $::env(BAD_DB)
