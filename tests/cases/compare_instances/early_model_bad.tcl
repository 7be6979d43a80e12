# The early model writer must stop on a late model that does not match the design's arrivals: ul_out[5] with its
# arc moved from clk to hclk, and ul_out[6] with a values line split in two.
set early_model_procs 1
source flow/views.tcl
set corner SS
set out $::env(BAD_DIR)
set build_dir $out
file mkdir $out

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [corner_libs $vt_flavours $corner] [list $sram_lib]] {
  read_liberty [timing_view $lib]
}
read_db $::env(VIEW_DB)
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/pimc.func.sdc
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name pimc_$corner -cell_name pimc $out/pimc_$corner.lib

# damaged copy of the late model
set handle [open $out/pimc_$corner.lib]
set lines [split [read -nonewline $handle] \n]
close $handle
set damaged {}
set pin ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin eq "ul_out\[5\]" && [regexp {related_pin : "clk";} $line]} {
    set line [string map {clk hclk} $line]
  }
  if {$pin eq "ul_out\[6\]" && [regexp {^(\s*values\("[^,]+,)(.*)$} $line -> head tail]} {
    lappend damaged "$head\\"
    set line $tail
  }
  lappend damaged $line
}
set handle [open $out/pimc_${corner}_damaged.lib w]
puts $handle [join $damaged \n]
close $handle

puts [write_early_model $out/pimc_${corner}_damaged.lib $out/pimc_${corner}_early.lib pimc_${corner}_early]
puts "early_model_bad: $flow_errors error(s)"
