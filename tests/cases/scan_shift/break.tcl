# Generates the bad input of scan-shift-bad: the netlist of the database with the scan inputs of the 100th and
# 700th flops of chain 3 swapped, which splits the chain into a loop and a shorter chain.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set handle [open $::env(SCAN_CHAINS)]
set flops {}
set chain ""
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain eq "3" && [string match "  *" $line]} {
    lappend flops [string trim $line]
  }
}
close $handle

set first [$block findInst [lindex $flops 99]]
set second [$block findInst [lindex $flops 699]]
if {$first eq "NULL" || $second eq "NULL"} {
  puts "break: chain 3 flops not found in the database"
  exit 1
}
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts "break: SI of [$first getName] and [$second getName] swapped"
write_verilog $::env(BAD_NETLIST)
