source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl

set_thread_count $backend_threads
read_libraries
read_db $cts_start
watch_names
read_sdc constraints/pimc.func.sdc
set_parasitic_layers
set_dont_use $dont_use_place
unset_dont_use $hold_cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms] / $::dbu}] [expr {$sum_y / [llength $iterms] / $::dbu}]
}

# each sram's clock gate drives a buffer beside the sram's clock pin, which carries 25 fF, and stands next to it
set srams [srams]
set sram_gates {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set gated [$pin getNet]
  set driver [expr {$gated eq "NULL" ? "NULL" : [$gated getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    flow_error "sram [$inst getName] is not clocked by a clock gate"
    continue
  }
  set gate [$driver getInst]
  $pin disconnect
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set outward [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? 1.0 : -1.0}]
  set name clk_sram_[lsearch $srams $inst]
  $pin connect [add_buffer $name $tree_cell [expr {$x / $dbu}] [expr {$y / $dbu + $outward}] $gated $name]
  $gate setLocation [expr {round($x)}] [expr {round($y + 2 * $outward * $dbu)}]
  $gate setPlacementStatus PLACED
  dict set sram_gates [$gate getName] 1
}

# trunk from the pin to the middle of the band
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk [add_buffer clk_root $trunk_cell $trunk_x $trunk_root $clock_net clk_trunk]
set trunk_nets [list $clock_net $trunk]

# regions of the die, and the clock pins in each
set die [$block getDieArea]
set region_width [expr {double([$die dx]) / $region_columns}]
set region_height [expr {double([$die dy]) / $region_rows}]
proc region_of {iterm} {
  global region_width region_height region_columns region_rows
  lassign [$iterm getAvgXY] found x y
  expr {min(int($y / $region_height), $region_rows - 1) * $region_columns + min(int($x / $region_width), $region_columns - 1)}
}
set direct {}
set region_gates {}
set region_registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $direct_fanout} {
      lappend direct $iterm
    } else {
      dict lappend region_gates [region_of $iterm] $iterm
    }
  } else {
    dict lappend region_registers [region_of $iterm] $iterm
  }
}

# halfway up, a bank of repeaters splits the trunk into parallel strands, each ending on a few branch drivers
# at the band centre, so the branch level costs no stage of its own
set regions [lsort -integer -unique [concat [dict keys $region_gates] [dict keys $region_registers]]]
set strands {}
for {set index 0} {$index < ceil(double([llength $direct] + [llength $regions]) / $strand_fanout)} {incr index} {
  set strand [add_buffer clk_repeater_$index $trunk_cell $trunk_x $trunk_bank $trunk clk_strand_$index]
  lappend strands $strand
  lappend trunk_nets $strand
}
set branches 0
proc next_strand {} {
  global strands branches
  set net [lindex $strands [expr {$branches % [llength $strands]}]]
  incr branches
  return $net
}

# branch level: a driver at the band centre for each large gate, and one for each region, which feeds the
# root of the region's free registers and a repeater amid its gates and srams
set tree_nets {}
set index 0
foreach iterm $direct {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  $iterm connect [add_buffer clk_branch_$index $branch_cell $trunk_x $band_centre [next_strand] clk_branch_$index]
  lappend tree_nets $gated
  incr index
}
foreach region $regions {
  set gates [expr {[dict exists $region_gates $region] ? [dict get $region_gates $region] : {}}]
  set registers [expr {[dict exists $region_registers $region] ? [dict get $region_registers $region] : {}}]
  set points {}
  foreach iterm $gates {
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  set branch [add_buffer clk_feed_$region $feed_cell $trunk_x $band_centre [next_strand] clk_feed_$region]
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / $dbu}]
    set feed [add_buffer clk_local_$region $local_cell $x $y $branch clk_local_$region]
  }
  if {[llength $registers]} {
    lassign [centroid $registers] x y
    set root [add_buffer clk_region_$region $tree_cell $x $y $branch clk_region_$region]
    foreach iterm $registers {
      $iterm connect $root
    }
    lappend tree_nets $root
  }
  # an sram's gate and buffer need no tree of their own
  foreach iterm $gates {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    $iterm connect $feed
    if {![dict exists $sram_gates [[$iterm getInst] getName]]} {
      lappend tree_nets $gated
    }
  }
}
detailed_placement

# leaf trees below every gate and region root, and the fabric clock's own tree
set names [list hclk]
foreach net $tree_nets {
  lappend names [$net getName]
}
clock_tree_synthesis -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none -clk_nets [join $names " "]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# far leaves split until every clock pin meets the slew bound
for {set round 1} {$round <= $clock_split_rounds} {incr round} {
  set split [split_slow_clock_nets $clock_slew_bound]
  puts "clock split round $round: $split nets split"
  if {!$split} break
  detailed_placement
  estimate_parasitics -placement
}

# balance the entries on the placement's parasitics, then bring early port registers to the mean
balance_clock {} {detailed_placement; estimate_parasitics -placement}
set late_ports [align_port_registers $port_tolerance 2 {detailed_placement; estimate_parasitics -placement}]
balance_leaves $leaf_quantile $leaf_tolerance 3 {detailed_placement; estimate_parasitics -placement}

# double spacing on the trunk and its strands
create_ndr -name clock_trunk -width "[dict get $trunk_ndr layers] *1" \
  -spacing "[dict get $trunk_ndr layers] *[dict get $trunk_ndr spacing]"
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the tree as built, at the slow corner
estimate_parasitics -placement
dict for {key value} [clock_figures] {
  puts [format "cts as built %-22s %s" $key $value]
}

# optimize_mirroring sorts nets of equal length in the order their objects lie in memory: from one placed
# database it mirrored 33,816 cells in runs R19 and R22 and 33,818 in R23, and two probes with address
# randomisation off (run R25) still differed by one cell, since this session's threads allocate memory in their
# own order.
# It runs in a session of its own, single-threaded and with address randomisation off (flow/mirror.tcl), and the
# stage takes the orientations and origins that session chose.
proc mirror_in_own_session {} {
  global build_dir report_dir
  set in $build_dir/cts_mirror.odb
  set out $build_dir/cts_mirror.txt
  file delete $out
  file mkdir $report_dir
  write_db $in
  if {[catch {exec env MIRROR_IN=$in MIRROR_OUT=$out setarch [exec uname -m] -R openroad -no_init -exit \
                flow/mirror.tcl > $report_dir/cts_mirror.log 2>@1}] || ![file exists $out]} {
    flow_error "the mirroring session failed, see $report_dir/cts_mirror.log"
    finish_checks cts
  }
  set block [ord::get_db_block]
  set count 0
  foreach line [split [read [set handle [open $out]]][close $handle] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90) (-?\d+) (-?\d+)$} $line -> name orient x y]
        || [set inst [$block findInst $name]] eq "NULL"} {
      flow_error "unread line in $out: $line"
      finish_checks cts
    }
    # the mirroring flips a cell in its own sites: the origin moves with the orientation
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  file delete $in
  puts "cts: $count cells mirrored in a session of their own"
}

# port budgets follow the tree, then timing repair
set ::clock_tree_built 1
read_sdc constraints/pimc.func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_buffer_percent
detailed_placement
mirror_in_own_session

# the repair's buffers, their legalization and the mirroring move sinks and pins after the tree was split: a leaf
# that passes the slew bound after them is split again, into two buffers at the same level (R34: 44.7 ps as built,
# 45.4 ps at the end of the stage, which then failed)
estimate_parasitics -placement
set split [split_slow_clock_nets $clock_slew_bound]
puts "clock split after the repair: $split nets split"
if {$split} {
  detailed_placement
}
check_placement -verbose
global_connect

check_macros
check_supply_nets
check_power_grids
# check_setup goes to a file of its own, beside the placement's
set report_dir $build_dir/reports/cts_checks
file mkdir $report_dir
check_constraints func
set report_dir $build_dir/reports
set figures [report_stage cts]

# insertion delay and skew at the slow corner, with the trunk and the srams
set clock_figures [clock_figures]
check_clock_budgets $clock_figures $clock_slew_bound
set handle [open $report_dir/cts.rpt a]
puts $handle ""
dict for {key value} $clock_figures {
  puts $handle [format "%-22s %s" $key $value]
  puts [format "cts %-22s %s" $key $value]
}
foreach pin {clk_root/Y clk_repeater_0/Y clk_branch_0/Y} {
  puts $handle [format "%-40s %6.1f" "trunk $pin" [pin_latency $pin slow]]
}
foreach inst $srams {
  puts $handle [format "%-40s %6.1f" "sram [$inst getName]" [pin_latency [$inst getName]/clk slow]]
}
close $handle
finish_checks cts

save_stage cts
