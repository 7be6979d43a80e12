# Damages a copy of a saved stage in the way named by CASE and runs the flow check that must catch it.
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
  scan_enable {
    # the scan-enable buffer with the most loads swapped for the weakest buffer, on the final wires: the ECO stage's
    # electrical check, in a session of its own, must find slews over the limit and tree loads over its target
    source flow/scan_enable.tcl
    read_libraries
    read_db $build_dir/final.odb
    set driver ""
    foreach net [scan_enable_nets] {
      set output [$net getFirstOutput]
      if {$output ne "NULL" && ($driver eq "" || [llength [$net getITerms]] > $most)} {
        set driver [$output getInst]
        set most [llength [$net getITerms]]
      }
    }
    $driver swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    file mkdir $build_dir/bad_backend
    write_db $build_dir/bad_backend/scan_enable.odb
    set out $build_dir/bad_backend/scan_enable_check.txt
    file delete $out
    exec env CHECK_DB=$build_dir/bad_backend/scan_enable.odb CHECK_SPEF=$build_dir/final.spef CHECK_OUT=$out \
      openroad -no_init -exit flow/electrical_check.tcl > $build_dir/bad_backend/scan_enable_check.log 2>@1
    set text [read [set handle [open $out]]][close $handle]
    puts "[$driver getName] with [expr {$most - 1}] loads is now a BUFx2"
    if {[regexp {max_slew_violations ([1-9]\d*)} $text -> count]} {
      flow_error "$count pins over their slew limit"
    }
    if {[regexp {scan_enable_over} $text]} {
      flow_error "[regexp -all {scan_enable_over} $text] loads of the scan-enable tree over the target"
    }
  }
  default {
    flow_error "no case $case"
    exit 1
  }
}
if {$flow_errors > 0} {
  puts "$case: caught"
}
