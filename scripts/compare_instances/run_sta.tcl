source flow/settings.tcl
source flow/lib.tcl
set build_dir build/checks

set corner $::env(CORNER)
set mode $::env(COMPARE_MODE)
set views $::env(VIEWS_DIR)
set model $views/[string map [list CORNER $corner] $::env(VIEW_LIB)]
set early_model $views/[string map [list CORNER $corner] $::env(VIEW_EARLY_LIB)]
set netlist $views/$::env(VIEW_NETLIST)
set parasitics $::env(COMPARE_DIR)/pair_$corner.spef
set table $::env(COMPARE_DIR)/${corner}_$mode.tsv

foreach file [expr {$mode eq "model" ? [list $model $early_model] : [list $netlist $parasitics]}] {
  if {![file exists $file]} {
    puts "FAIL compare_instances: no view $file"
    exit 1
  }
}

# the block as its late and early Liberty views, or flat with both copies' parasitics joined at their ports
suppress_msg 1140 1212
if {$mode eq "model"} {
  read_liberty -max $model
  read_liberty -min $early_model
} else {
  foreach lib [concat [corner_libs $vt_flavours $corner] [list $sram_lib]] {
    read_liberty [timing_view $lib]
  }
  read_verilog $netlist
}
read_verilog scripts/compare_instances/pair.v
link_design pimc_pair
if {$mode eq "flat"} {
  read_spef $parasitics
}
read_sdc scripts/compare_instances/pair.sdc

# worst setup and hold path through each east bus pin, and through each register read data and scan output of the
# west copy; the paths are found through the instance pins, because the top's nets reach no leaf pin when the
# copies are flat
set boundary [concat [get_pins u_east/ul_in*] [get_pins u_west/ahb_hrdata*] [get_pins u_west/scan_out*]]
set handle [open $table.tmp w]
puts $handle "pin\tcheck\tslack_ps\tstartpoint\tendpoint"
set missing 0
foreach pin $boundary {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "no $check path through [get_full_name $pin]"
      incr missing
      continue
    }
    set end [lindex $ends 0]
    puts $handle [join [list [get_full_name $pin] $check [format %.2f [sta::time_sta_ui [$end slack]]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
  }
}
close $handle
file rename -force $table.tmp $table
puts "compare_instances $corner $mode: [llength $boundary] boundary pins, $missing paths missing"
