source flow/settings.tcl
source flow/lib.tcl

set_thread_count $threads
read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design $design
watch_names
read_sdc constraints/pimc.func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# sram rows
set sram_by_role {}
foreach inst [srams] {
  set name [$inst getName]
  if {[regexp {(?:^|\.)u_cap(\d+)_([ab])\.} $name -> branch side]} {
    dict set sram_by_role cap$branch$side $inst
  } elseif {[regexp {(?:^|\.)u_spec(\d+)\.} $name -> branch]} {
    dict set sram_by_role spec$branch $inst
  } elseif {[regexp {(?:^|\.)u_record\.} $name]} {
    dict set sram_by_role record $inst
  } else {
    flow_error "sram $name has no place in the floorplan"
  }
}

set master [[lindex [srams] 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set channel [expr {round($sram_channel * $dbu)}]

# each row is shifted until the first fakeram pin, on M4, sits on an M4 track
set pin_box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_layer [$pin_box getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

proc track_shift {y orient} {
  global pin_center sram_height track_origin track_step
  if {$orient in {R0 MY}} {
    set pin [expr {$y + $pin_center}]
  } else {
    set pin [expr {$y + $sram_height - $pin_center}]
  }
  return [expr {($pin - $track_origin) % $track_step}]
}

proc put_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# south row, the record sram at the west edge and the spectrum buffers after it, pins facing across each channel
set south_y [expr {$core_bottom + ($track_step - [track_shift $core_bottom R0]) % $track_step}]
set x $core_left
set index 0
foreach role {record spec0 spec1 spec2} {
  if {![dict exists $sram_by_role $role]} continue
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  put_sram [dict get $sram_by_role $role] $x $south_y $orient
  set south_end [expr {$x + $sram_width}]
  set x [expr {$south_end + ($index % 2 ? 0 : $channel)}]
  incr index
}

# north row, one facing pair per branch with the last pair flush with the east edge
set branches 0
while {[dict exists $sram_by_role cap${branches}a]} {
  incr branches
}
set pair_width [expr {2 * $sram_width + $channel}]
set north_y [expr {$core_top - $sram_height}]
set north_y [expr {$north_y - [track_shift $north_y R180]}]
set north_start [expr {$core_right - $branches * $pair_width}]
set pair_left {}
for {set branch 0} {$branch < $branches} {incr branch} {
  set x [expr {$north_start + $branch * $pair_width}]
  lappend pair_left $x
  put_sram [dict get $sram_by_role cap${branch}a] $x $north_y R180
  put_sram [dict get $sram_by_role cap${branch}b] [expr {$x + $sram_width + $channel}] $north_y MX
}

# a gap too narrow for a tap gets no cells
foreach row_y [list $south_y $north_y] {
  set spans {}
  foreach inst [srams] {
    set box [$inst getBBox]
    if {[$box yMin] == $row_y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  lappend spans [list $core_right $core_right]
  set previous $core_left
  foreach span [lsort -integer -index 0 $spans] {
    set gap [expr {[lindex $span 0] - $previous}]
    if {$gap > 0 && $gap < $channel} {
      create_blockage -region [list [microns $previous] [microns $row_y] [microns [lindex $span 0]] [microns [expr {$row_y + $sram_height}]]]
      puts "blockage over a [microns $gap] um gap at x [microns $previous]"
    }
    set previous [lindex $span 1]
  }
}

# rows, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# scan flops
source flow/scan_replace.tcl

# power grid
source flow/pdn.tcl

# pins
source flow/pins.tcl

# checks
global_connect
check_macros
check_supply_nets
check_power_grids
check_constraints func
finish_checks floorplan

save_stage floorplan
