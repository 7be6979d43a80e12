# damages the globally placed design in the way that CASE names and runs the flow check that must catch it,
# with the bad SDC files generated under the build folder from the committed constraints
source flow/settings.tcl
source flow/lib.tcl
set case $::env(CASE)
file mkdir $build_dir/bad

set_thread_count $threads
read_libraries
read_db $build_dir/place_global.odb
watch_names

switch $case {
  unmatched_name {
    set sdc $build_dir/bad/unmatched_name.sdc
    set handle [open $sdc w]
    puts $handle "source constraints/pimc.func.sdc"
    puts $handle {set_input_delay -clock clk -max 452 [get_ports ul_inn*]}
    close $handle
    if {[catch {read_sdc $sdc} message]} {
      puts "read_sdc: $message"
    }
  }
  unconstrained_input {
    set handle [open constraints/pimc.sdc]
    set text [read $handle]
    close $handle
    set sdc $build_dir/bad/unconstrained_input.sdc
    set handle [open $sdc w]
    puts $handle "set sdc_mode func\nset clk_period 904.224\nset hclk_period 4069.0"
    puts -nonewline $handle [string map {{ bas_valid bas_sos} { bas_sos}} $text]
    close $handle
    read_sdc $sdc
    check_constraints func
  }
  macro_overlap {
    read_sdc constraints/pimc.func.sdc
    lassign [srams] first second
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus FIRM
    check_macros
  }
  unconnected_supply {
    read_sdc constraints/pimc.func.sdc
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supply_nets
  }
  default {
    puts "unknown case $case"
    exit 2
  }
}

if {$flow_errors == 0} {
  puts "$case: the flow check missed it"
  exit 2
}
puts "$case: caught"
