# Generates the bad input of scan-shift-mission-bad: the netlist of the database with the D inputs of bits 18 and
# 19 of branch 0's real product in the subtract unit swapped. Shift goes through SI, and bins that pass in bypass or
# are cleaned with zero weights carry a zero product, so only bins cleaned with solved weights can show the fault.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set names [list {u_bin_path.u_subtract.g_branch\[0\].dot_re\[18\]_reg} {u_bin_path.u_subtract.g_branch\[0\].dot_re\[19\]_reg}]
set flops {}
foreach name $names {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    puts "mission_fault: $name not found in the database"
    exit 1
  }
  lappend flops $flop
}

set first_d [[lindex $flops 0] findITerm D]
set second_d [[lindex $flops 1] findITerm D]
set first_net [$first_d getNet]
set second_net [$second_d getNet]
if {$first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net} {
  puts "mission_fault: the two D inputs are not on two separate nets"
  exit 1
}
$first_d disconnect
$second_d disconnect
$first_d connect $second_net
$second_d connect $first_net
puts "mission_fault: D of [[lindex $flops 0] getName] and [[lindex $flops 1] getName] swapped"
write_verilog $::env(BAD_NETLIST)
