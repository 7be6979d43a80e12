set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_error "no scan_en net"
}

# odb swaps masters only between equal pin sets, so each flop is rebuilt as SDFH under its own name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    set name [$inst getName]
    set flop [odb::dbInst_create $block $scan_master ${name}.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $flop rename $name
    [$flop findITerm SE] connect $scan_enable
    # until the chains are stitched, SI loops back to the flop's own output so that no SI pin is unconstrained
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend kept "[$inst getName] $master"
  }
}

set handle [open $report_dir/scan_replace.rpt w]
puts $handle "flops swapped to $scan_flop: $swapped"
puts $handle "flops kept off the chains: [llength $kept]"
foreach line [lsort $kept] {
  puts $handle "  $line"
}
close $handle
puts "scan: $swapped flops swapped, [llength $kept] kept"
