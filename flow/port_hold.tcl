source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl

# hold at the bus and basis port registers, one corner a session as the sign-off times them
set corner $::env(PORT_CORNER)
set_thread_count $backend_threads
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [corner_libs $vt_flavours $corner] [list $sram_lib]] {
  read_liberty [timing_view $lib]
}
read_db $::env(PORT_DB)
set_parasitic_layers
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/pimc.func.sdc

set holds {}
foreach {direction ports} [list -from [get_ports {ul_in[*] bas_*}] -to [get_ports {ul_out[*]}]] {
  foreach path [find_timing_paths $direction $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]]
    dict set holds $name [get_property $path slack]
  }
}
if {![dict size $holds]} {
  flow_error "no port register path was timed at $corner"
  finish_checks port_hold
}
set ranked [lsort -real -stride 2 -index 1 $holds]
set handle [open $::env(PORT_REPORT) w]
foreach {name hold} $ranked {
  puts $handle [format "%-4s %-64s %8.1f" $corner $name $hold]
}
close $handle
puts [format "port hold at %s: worst %.1f ps at %s, %d port registers" $corner [lindex $ranked 1] [lindex $ranked 0] \
  [dict size $holds]]
