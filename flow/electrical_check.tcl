# slew and capacitance on a saved database and its extracted parasitics, in a session of its own: within the ECO
# stage's session, after its rounds, the timer gave no slew over the limit where a new session on the same database
# and parasitics gave four (run R21), so the ECO stage takes these figures from here
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/lib.tcl
source flow/report.tcl
source flow/scan_enable.tcl
open_backend $::env(CHECK_DB) $::env(CHECK_SPEF)
set handle [open $::env(CHECK_OUT).tmp w]
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
foreach entry [scan_enable_over $scan_enable_slew_target] {
  puts $handle "scan_enable_over $entry"
}
close $handle
if {$flow_errors} {
  exit 1
}
file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)
