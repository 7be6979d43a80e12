source flow/settings.tcl
source flow/lib.tcl
source flow/report.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
open_stage $stage $mode
check_constraints $mode

if {$stage eq "place"} {
  estimate_parasitics -placement
  set handle [open $report_dir/${stage}_$mode.rpt w]
  foreach {key scene side} {setup_wns_slow_ps slow max setup_tns_slow_ps slow max hold_wns_fast_ps fast min hold_tns_fast_ps fast min} {
    set value [expr {[string match *tns* $key] ? [tns_ps $scene $side] : [slack_ps $scene $side]}]
    puts $handle [format "%-22s %s" $key $value]
    puts "$stage $mode $key $value"
  }
  close $handle
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format summary >> $report_dir/${stage}_$mode.rpt
}
finish_checks "$stage $mode"
