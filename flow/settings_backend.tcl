set backend_threads 4
if {[info exists ::env(BACKEND_THREADS)]} {
  set backend_threads $::env(BACKEND_THREADS)
}

# clock tree
set cts_start $build_dir/place.odb
if {[info exists ::env(CTS_START)]} {
  set cts_start $::env(CTS_START)
}
# slvt clock buffers take about 35 ps off the insertion delay at the slow corner. Below the root and its repeaters
# the drivers are BUFx12, except the local drivers amid each region's gates: on the routed tree of release 1.0,
# BUFx12 in place of the BUFx24 branch drivers and BUFx16f feeds and leaves loaded the strands less, took 11.6 ps
# off the insertion delay and 1.3 mW off the tree's power at the slow corner
set trunk_cell BUFx16f_ASAP7_75t_SL
set feed_cell BUFx12_ASAP7_75t_SL
set branch_cell BUFx12_ASAP7_75t_SL
set local_cell BUFx16f_ASAP7_75t_SL
set tree_cell BUFx12_ASAP7_75t_SL
set tree_cells {BUFx12_ASAP7_75t_SL}
set delay_cell BUFx2_ASAP7_75t_L
# the trunk follows the pin north from the root at the pin, and splits at a bank of repeaters halfway up into
# strands that end in the middle of the band between the sram rows
set trunk_root 1.08
set trunk_bank 68.58
set band_centre 136.08
set strand_fanout 8
set cluster_size 16
set cluster_diameter 25
# clock-pin slew on the placement's parasitics, held below the sign-off's 60 ps with room for the routed wires,
# which read up to 20% slower on the worst leaves than the estimate did
set clock_slew_bound 45
set clock_slew_limit 60
set clock_split_rounds 3
# a gate whose own tree is this large gets a branch driver of its own, every other gate, free register and
# sram of a region shares one
set direct_fanout 60
set region_columns 3
set region_rows 4
set balance_rounds 4
set balance_tolerance 6
set leaf_quantile 0.95
set leaf_tolerance 9
set insertion_budget 350
set skew_budget 80
# the width tables of M4 to M7 allow no double width (M5 steps from 24 to 120 nm), so the trunk keeps the
# default width and gets double spacing
set trunk_ndr {spacing 2 layers M4:M7}

# repair after the tree, margins in ps
set cts_setup_margin 20
set cts_hold_margin 15
set cts_buffer_percent 20

# routing
set route_start $build_dir/cts.odb
if {[info exists ::env(ROUTE_START)]} {
  set route_start $::env(ROUTE_START)
}
# M2 carries the followpin rails beside the cells' pin access and M3 the vias stacked onto it, so they keep more
# room free than the upper layers, whose straps the router already sees as blockages
set route_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 50
foreach {name variable} {ROUTE_ADJUSTMENTS route_adjustments CONGESTION_ITERATIONS congestion_iterations} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set route_setup_margin 15
set route_hold_margin 10
# ECO rounds on the routed database, margins in ps
set eco_rounds 3
if {[info exists ::env(ECO_ROUNDS)]} {
  set eco_rounds $::env(ECO_ROUNDS)
}
# the ECO stage's hold margin on the route's parasitics: at 5 ps, run R15 ended with +1.0 ps at FF once its
# changed nets were routed again and extracted
set eco_setup_margin 10
set eco_hold_margin 10
# a round follows while hold at the fast corner is under this floor, in ps: run R24 signed off at +1.3 ps
set eco_hold_floor 6
# the hold buffer that the ECO stage puts on a scan-in pin under the hold margin (flow/eco.tcl)
set hold_scan_buffer HB1xp67_ASAP7_75t_L
set eco_slew_margin 10
# leakage recovery: a cell takes its RVT master while its worst output slack at the slow corner is above a threshold,
# tried from the largest down, and no path that holds an RVT cell ends below the margin; output slew in ps
set leakage_setup_margin 20
set leakage_thresholds {200 120 80}
set leakage_slew_bound 150
# the placer fills next to a cell with filler of the cell's own implant, so every flavour in the design needs its own
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# a saved stage after the tree: both corners, propagated clocks and the port budgets that follow them; the SDC is
# read once the parasitics are in place, because the reference pin of the port budgets is chosen as it is read, and
# one chosen on a design without wires stood 34 ps from the fast corner's mean arrival once routed
proc open_backend {database {parasitics placement}} {
  global backend_threads dont_use_place hold_cells report_dir
  file mkdir $report_dir
  set_thread_count $backend_threads
  read_libraries
  read_db $database
  watch_names
  set_parasitic_layers
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics
    }
  }
  set ::clock_tree_built 1
  read_sdc constraints/pimc.func.sdc
  set_dont_use $dont_use_place
  unset_dont_use $hold_cells
  report_reference_pins
}

# each port budget's reference pin against the mean clock arrival at both corners, in ps
proc report_reference_pins {} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    foreach corner {slow fast} {
      set offset [expr {([dict get $rising $corner] - [dict get $means $corner]) * 1e12}]
      puts [format "port budgets %s at %s: reference %s, %.1f ps from the mean" $clock $corner $label $offset]
    }
  }
}

# the placement's stage report on the parasitics already in place, with the stage's own figures added
proc report_routed {stage extra} {
  global report_dir
  set figures [design_figures]
  dict set figures setup_wns_slow_ps [slack_ps slow max]
  dict set figures setup_tns_slow_ps [tns_ps slow max]
  dict set figures hold_wns_fast_ps [slack_ps fast min]
  dict set figures hold_tns_fast_ps [tns_ps fast min]
  dict set figures hold_wns_slow_ps [slack_ps slow min]
  dict set figures setup_wns_fast_ps [slack_ps fast max]
  set figures [dict merge $figures $extra]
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

# clock latency of each register clock pin, midway between early and late as sign-off takes it, in ps
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_latencies {clock corner} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    flow_error "the SDC did not load the clock arrival helpers"
    return {}
  }
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    flow_error "$clock reaches no register through a built tree"
    return {}
  }
  set found {}
  dict for {pin corners} [dict get $all $clock] {
    dict set found [pin_name [sta::sta_to_db_pin $pin]] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

proc pin_latency {name corner} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  expr {[dict get $arrival clk $corner] * 1e12}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_figures {} {
  set figures {}
  foreach clock {clk hclk} {
    set values [lsort -real [dict values [sink_latencies $clock slow]]]
    if {![llength $values]} {
      continue
    }
    dict set figures ${clock}_insertion_slow_ps [format %.1f [lindex $values end]]
    dict set figures ${clock}_mean_latency_slow_ps [format %.1f [mean $values]]
    dict set figures ${clock}_skew_slow_ps [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set slews [dict values [clock_pin_slews]]
  dict set figures clk_pin_slew_ps [format %.1f [tcl::mathfunc::max {*}$slews]]
  dict set figures clk_pins_over_slew [llength [lmap slew $slews {expr {$slew > $::clock_slew_limit ? 1 : [continue]}}]]
  return $figures
}

# worst slew at each register and sram clock pin over the loaded corners, in ps
proc clock_pin_slews {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    dict set found $pin [get_property $pin slew_max]
  }
  return $found
}

proc check_clock_budgets {figures {slew_bound ""}} {
  global insertion_budget skew_budget
  if {![dict exists $figures clk_insertion_slow_ps]} {
    flow_error "no clock latency was measured"
    return
  }
  if {[dict get $figures clk_insertion_slow_ps] > $insertion_budget} {
    flow_error "clk insertion delay at the slow corner is [dict get $figures clk_insertion_slow_ps] ps, above $insertion_budget"
  }
  if {[dict get $figures clk_skew_slow_ps] > $skew_budget} {
    flow_error "clk skew at the slow corner is [dict get $figures clk_skew_slow_ps] ps, above $skew_budget"
  }
  if {$slew_bound ne "" && [dict get $figures clk_pin_slew_ps] > $slew_bound} {
    flow_error "the worst clock-pin slew is [dict get $figures clk_pin_slew_ps] ps, above $slew_bound"
  }
}

# a clock net with a clock pin slower than the bound is split in two along its wider side, and the far half gets a
# copy of the driver at its centre, so every sink keeps the same number of stages
proc split_slow_clock_nets {bound} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slow {}
  dict for {pin slew} [clock_pin_slews] {
    if {$slew > $bound} {
      dict set slow [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
  }
  set split 0
  foreach name [dict keys $slow] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "clock net $name is too slow and its driver is no buffer"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < 2} {
      puts "clock net $name is too slow with one load"
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set centres [lmap group $halves {
      list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / $dbu}] \
        [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / $dbu}]
    }]
    set inst [$driver getInst]
    lassign [lindex $centres 0] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    while {[$block findInst clk_split_$::clock_splits] ne "NULL"} {
      incr ::clock_splits
    }
    lassign [lindex $centres 1] x y
    set copy [add_buffer clk_split_$::clock_splits [[$inst getMaster] getName] $x $y \
      [[$inst findITerm A] getNet] clk_split_$::clock_splits]
    foreach load [lindex $halves 1] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy
    }
    incr split
  }
  return $split
}
set clock_splits 0

# extraction with the platform's rules, one set for every corner, annotated to each corner on its own; it runs in a
# session of its own on the saved database, because extract_parasitics drops the router's patches from the design
proc annotate_parasitics {database spef} {
  set log [file rootname $spef].log
  if {[catch {exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl > $log 2>@1}]} {
    flow_error "extraction of $database failed, see $log"
    return
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# the placement's cell figures less the filler and decap cells, and their own count
proc without_fill {figures} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set core_area [dict get $figures core_area_um2]
  dict set figures cells [expr {[dict get $figures cells] - $count}]
  dict set figures cell_area_um2 [format %.1f [expr {[dict get $figures cell_area_um2] - $area}]]
  dict set figures utilization_pct [format %.1f [expr {[dict get $figures utilization_pct] - 100.0 * $area / $core_area}]]
  dict set figures fill_cells $count
  dict set figures fill_area_um2 [format %.1f $area]
  return $figures
}

# clock tree edits
proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # the net's name differs from the buffer's, since a SPEF node name of the net would read as a pin of the buffer
  set net [odb::dbNet_create $block ${output}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# register clock pins below a net, through the buffers of the tree
proc registers_below {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      } else {
        lappend found [pin_name $iterm]
      }
    }
  }
  return $found
}

# the entries of the tree that balancing may delay: every clock gate, region root and sram buffer, each with its
# chain of delay cells, the net that feeds the chain and the clock pins that it reaches
proc clock_entries {} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      set gated [[$inst findITerm GCLK] getNet]
      set below [list net $gated]
      # an sram's gate reaches one macro clock pin through its buffer
      set loads [registers_below $gated]
      if {[llength $loads] == 1 && [[[[ord::get_db_block] findInst [file dirname [lindex $loads 0]]] getMaster] isBlock]} {
        set below [list sram [lindex $loads 0]]
      }
    } elseif {[string match clk_region_* $name]} {
      set pin [$inst findITerm A]
      set below [list net [[$inst findITerm Y] getNet]]
    } else {
      continue
    }
    set chain {}
    set net [$pin getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clk_delay_* [[$driver getInst] getName]]} {
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend entries [dict create pin $pin feed $net chain $chain below $below]
  }
  return $entries
}

proc set_chain {entry length} {
  global delay_cell chain_cells
  set pin [dict get $entry pin]
  set feed [dict get $entry feed]
  lappend ::touched_nets $feed
  foreach inst [dict get $entry chain] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $pin disconnect
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set net $feed
  set chain {}
  for {set stage 1} {$stage <= $length} {incr stage} {
    while {[[ord::get_db_block] findInst clk_delay_$chain_cells] ne "NULL"} {
      incr chain_cells
    }
    set net [add_buffer clk_delay_$chain_cells $delay_cell [expr {$x / $dbu}] [expr {$y / $dbu}] $net clk_delay_$chain_cells]
    lappend chain [[ord::get_db_block] findInst clk_delay_$chain_cells]
  }
  $pin connect $net
  dict set entry chain $chain
  return $entry
}

# chains of delay cells ahead of the early entries bring every entry's mean latency at the slow corner to the
# latest one's; prepare runs ahead of each round of edits and settle after it
proc balance_clock {prepare settle {rounds ""}} {
  global balance_rounds balance_tolerance
  if {$rounds eq ""} {
    set rounds $balance_rounds
  }
  set ::chain_cells 0
  set entries [clock_entries]
  set groups {}
  foreach entry $entries {
    lassign [dict get $entry below] kind object
    lappend groups [expr {$kind eq "net" ? [registers_below $object] : [list $object]}]
  }
  set stage_delay 18.0
  for {set round 0} {$round <= $rounds} {incr round} {
    set latencies [sink_latencies clk slow]
    set means {}
    set floors {}
    foreach entry $entries pins $groups {
      lassign [dict get $entry below] kind object
      set values {}
      foreach pin $pins {
        if {$kind eq "sram"} {
          lappend values [pin_latency $pin slow]
        } elseif {[dict exists $latencies $pin]} {
          lappend values [dict get $latencies $pin]
        }
      }
      if {![llength $values]} {
        flow_error "no clock latency below [pin_name [dict get $entry pin]]"
        return
      }
      lappend means [mean $values]
      lappend floors [expr {[mean $values] - [llength [dict get $entry chain]] * $stage_delay}]
    }
    if {$round > 0} {
      set moved 0.0
      set added 0
      foreach entry $entries before $previous_lengths now $means then $previous_means {
        set change [expr {[llength [dict get $entry chain]] - $before}]
        if {$change != 0} {
          set moved [expr {$moved + abs($now - $then)}]
          incr added [expr {abs($change)}]
        }
      }
      if {$added >= 4} {
        set stage_delay [expr {min(30.0, max(10.0, $moved / $added))}]
      }
    }
    # the target is the latest entry's latency with no chain of its own
    set target [tcl::mathfunc::max {*}$floors]
    puts [format "balance round %d: entry means %.1f to %.1f ps, target %.1f, %.1f ps a delay cell" $round \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $stage_delay]
    if {$round == $rounds} break
    set previous_means $means
    set previous_lengths [lmap entry $entries {llength [dict get $entry chain]}]
    set edits {}
    foreach entry $entries value $means {
      set length [llength [dict get $entry chain]]
      # rounded toward the early side, since the latest entries set the insertion delay
      set error [expr {$target - $value}]
      set wanted [expr {max(0, $length + int(floor($error / $stage_delay + 0.3)))}]
      lappend edits [expr {abs($error) > $balance_tolerance && $wanted != $length ? $wanted : -1}]
    }
    if {[lsearch -exact -not $edits -1] < 0} break
    uplevel #0 $prepare
    set index 0
    foreach entry $entries wanted $edits {
      if {$wanted >= 0} {
        lset entries $index [set_chain $entry $wanted]
      }
      incr index
    }
    uplevel #0 $settle
  }
}

# A leaf whose sinks are early gets a chain of delay cells at its driver's input, and a sink tapped off a net that
# also feeds buffers gets one at its own clock pin, up to a high quantile of the sinks' latencies at the slow
# corner. The skew limit holds with the 5% derates, which add about 40 ps to the spread of the sinks' own
# latencies at SS, and the entries' balancing leaves the leaves of a large gate up to 45 ps apart (run record R38).
proc leaf_drivers {} {
  set leaves {}
  set tapped {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_*delay_* [$inst getName]]} continue
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        incr buffers
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
    if {$buffers} {
      lappend tapped {*}$sinks
    } elseif {[llength $sinks]} {
      dict set leaves [$inst getName] $sinks
    }
  }
  return [list $leaves $tapped]
}

proc balance_leaves {quantile tolerance rounds settle} {
  global delay_cell
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stage_delay 18.0
  lassign [leaf_drivers] leaves tapped
  for {set round 0} {$round <= $rounds} {incr round} {
    set latencies [sink_latencies clk slow]
    # the target is taken from the tree as the entries' balancing left it, since every chain raises the quantile
    if {$round == 0} {
      set values [lsort -real [dict values $latencies]]
      set target [lindex $values [expr {int([llength $values] * $quantile)}]]
    }
    set edits {}
    set early 0
    dict for {name sinks} $leaves {
      set found [lmap pin $sinks {expr {[dict exists $latencies $pin] ? [dict get $latencies $pin] : [continue]}}]
      if {![llength $found]} continue
      set error [expr {$target - [mean $found]}]
      set entry [leaf_entry [[$block findInst $name] findITerm A]]
      set length [llength [dict get $entry chain]]
      set wanted [expr {max(0, $length + int(round($error / $stage_delay)))}]
      if {$error > $tolerance} {
        incr early
      }
      if {abs($error) > $tolerance && $wanted != $length} {
        lappend edits $entry $wanted
      }
    }
    foreach pin $tapped {
      if {![dict exists $latencies $pin]} continue
      set error [expr {$target - [dict get $latencies $pin]}]
      set entry [leaf_entry [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]]
      set length [llength [dict get $entry chain]]
      set wanted [expr {max(0, $length + int(round($error / $stage_delay)))}]
      if {$error > $tolerance} {
        incr early
      }
      if {abs($error) > $tolerance && $wanted != $length} {
        lappend edits $entry $wanted
      }
    }
    puts [format "leaf balance round %d: %d of %d leaves and tapped sinks early, target %.1f ps, %d to change" $round \
      $early [expr {[dict size $leaves] + [llength $tapped]}] $target [expr {[llength $edits] / 2}]]
    if {$round == $rounds || ![llength $edits]} break
    foreach {entry wanted} $edits {
      set_chain $entry $wanted
    }
    uplevel #0 $settle
  }
}

# a clock input pin with its chain of delay cells, in the form set_chain takes
proc leaf_entry {pin} {
  set chain {}
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clk_delay_* [[$driver getInst] getName]]} {
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [dict create pin $pin feed $net chain $chain]
}

# registers on the data ports of clk, whose budgets count from the mean clock arrival, so each must be clocked
# within the sign-off tolerance of that mean
proc port_register_pins {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(ul_in|ul_out|bas_)} $name] || [$bterm getNet] eq "NULL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$output != [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            dict set registers [$inst getName]/CLK 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"
                && [$other isOutputSignal] != $output && [$other getIoType] in {INPUT OUTPUT}} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $registers]
}

# an early port register gets a chain of delay cells on its clock pin, sized from the delay cell's measured step
proc align_port_registers {tolerance rounds settle} {
  global delay_cell
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [port_register_pins]
  set stage_delay 18.0
  for {set round 0} {$round <= $rounds} {incr round} {
    set latencies [sink_latencies clk slow]
    set mean [mean [dict values $latencies]]
    set early {}
    set late 0
    foreach pin $pins {
      if {![dict exists $latencies $pin]} continue
      set offset [expr {[dict get $latencies $pin] - $mean}]
      if {$offset < -$tolerance} {
        lappend early $pin $offset
      } elseif {$offset > $tolerance} {
        incr late
      }
    }
    puts [format "port registers round %d: %d of %d early, %d late, mean %.1f ps" $round [expr {[llength $early] / 2}] \
      [llength $pins] $late $mean]
    if {$round == $rounds || ![llength $early]} break
    foreach {pin offset} $early {
      set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
      set feed [$iterm getNet]
      lappend ::touched_nets $feed
      $iterm disconnect
      lassign [$iterm getAvgXY] found x y
      set net $feed
      for {set stage 0} {$stage < max(1, round(-$offset / $stage_delay))} {incr stage} {
        while {[$block findInst clk_port_delay_$::port_delays] ne "NULL"} {
          incr ::port_delays
        }
        set name clk_port_delay_$::port_delays
        set net [add_buffer $name $delay_cell [expr {$x / $dbu}] [expr {$y / $dbu}] $net $name]
      }
      $iterm connect $net
    }
    uplevel #0 $settle
  }
  return $late
}
set port_delays 0
set port_tolerance 25
