source flow/settings.tcl
source flow/lib.tcl
source flow/report.tcl
open_stage place_global
estimate_parasitics -placement
report_stage place_global

# port buffers
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer

# electrical repair and legalization
# repair_design leaves nets under case analysis alone, so scan_en is freed until its fanout tree is built
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# setup and hold at both corners
# setup repair gains again once the cells are legal, so it repeats while each round gains 5 ps
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
for {set round 0} {$round < $setup_rounds} {incr round} {
  estimate_parasitics -placement
  set before [slack_ps slow max]
  if {$before >= $setup_margin} break
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
  puts "setup round [expr {$round + 2}]: $before to [slack_ps slow max] ps"
  if {[slack_ps slow max] - $before < 5.0} break
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supply_nets
check_power_grids
check_constraints func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
set figures [report_stage place]
if {[dict get $figures slvt_pct] > $slvt_max_pct} {
  flow_error "SLVT cells are [dict get $figures slvt_pct]% of the cells, above $slvt_max_pct%"
}
finish_checks place

save_stage place
write_def $build_dir/place.def
write_picture_boxes $build_dir/place.boxes
