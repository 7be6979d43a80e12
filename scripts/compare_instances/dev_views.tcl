# Development views only: late and early Liberty models, a netlist and estimated parasitics of a placed database,
# written so that the comparison can run before the hand-off views exist. They are never handed off.
set early_model_procs 1
source flow/views.tcl
set build_dir build/checks
set_thread_count 2

set database $::env(VIEW_DB)
set corner $::env(CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [corner_libs $vt_flavours $corner] [list $sram_lib]] {
  read_liberty [timing_view $lib]
}
read_db $database

# a model written with a driving cell on the clock port counts that cell into every arc
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/pimc.func.sdc
unset_timing_derate
set_parasitic_layers

# the model is timed on the parasitics as written, which the flat run reads back
estimate_parasitics -placement -spef_file $out/pimc_$corner.spef
read_spef $out/pimc_$corner.spef
write_timing_model -library_name pimc_$corner -cell_name pimc $out/pimc_$corner.lib
puts [write_early_model $out/pimc_$corner.lib $out/pimc_${corner}_early.lib pimc_${corner}_early]
if {$corner eq "SS"} {
  write_verilog -remove_cells TAPCELL* $out/final.v
}
finish_checks "dev views $corner"
