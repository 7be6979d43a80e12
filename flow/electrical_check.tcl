# slew, capacitance, worst setup and hold on a saved database and its extracted parasitics, in a session of its
# own: within the ECO stage's session, after its rounds, the timer gave no slew over the limit where a new session
# on the same database and parasitics gave four (run R21), so the ECO stage takes these figures from here, and hold
# at the fast corner in the scan-shift mode, which the ECO stage's sessions do not time
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl
source flow/scan_enable.tcl
open_backend $::env(CHECK_DB) $::env(CHECK_SPEF)
set handle [open $::env(CHECK_OUT).tmp w]
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $handle "setup_wns_slow_ps [slack_ps slow max]"
puts $handle "hold_wns_fast_ps [slack_ps fast min]"
foreach entry [scan_enable_over $scan_enable_slew_target] {
  puts $handle "scan_enable_over $entry"
}
# hold in the scan-shift mode: its SDC read over the mission mode's holds scan_en high and opens every clock gate;
# the mission mode's setup-only exceptions stay and change no hold check
read_sdc constraints/pimc.shift.sdc
puts $handle "hold_wns_fast_shift_ps [slack_ps fast min]"
close $handle
if {$flow_errors} {
  exit 1
}
file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)
