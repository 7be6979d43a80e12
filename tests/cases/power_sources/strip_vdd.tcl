# Generates the bad input of power-sources-bad: a copy of the database without the VDD straps on M7, so that
# no chip strap of VDD lands on the block.
read_db $::env(POWER_DB)
set removed 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "strip_vdd: $removed VDD shapes removed from M7"
write_db $::env(BAD_DB)
