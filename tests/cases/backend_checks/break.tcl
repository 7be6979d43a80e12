# Damages a copy of the clock tree stage in the way named by CASE and runs the flow check that must catch it.
# The damaged database is generated under FLOW_BUILD_DIR/bad and never saved.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
set case $::env(CASE)

switch $case {
  clock_skew {
    # six delay cells ahead of the clock gate with the most registers below it put them far behind the rest
    open_backend $build_dir/cts.odb
    set block [ord::get_db_block]
    set gate ""
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set fanout [llength [registers_below [[$inst findITerm GCLK] getNet]]]
        if {$gate eq "" || $fanout > $largest} {
          set gate $inst
          set largest $fanout
        }
      }
    }
    foreach stage {1 2 3 4 5 6} {
      insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $delay_cell -buffer_name bad_delay_$stage
    }
    detailed_placement
    estimate_parasitics -placement
    check_clock_budgets [clock_figures]
  }
  default {
    flow_error "no case $case"
    exit 1
  }
}
if {$flow_errors > 0} {
  puts "$case: caught"
}
