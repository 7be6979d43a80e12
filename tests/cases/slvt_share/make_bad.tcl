# Generates the bad input of slvt-share-bad: a copy of the database in which LVT and RVT logic cells are swapped to
# their SLVT twins, in instance order, until 40% of the logic cells are SLVT.
read_db $::env(SLVT_DB)
set db [ord::get_db]
set target 0.40

set lvt {}
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {[regexp {_ASAP7_75t_[LR]$} [$master getName]]} {
    lappend lvt $inst
  }
}

set swapped 0
foreach inst $lvt {
  if {$slvt >= $target * $total} break
  set twin [$db findMaster [regsub {_[LR]$} [[$inst getMaster] getName] _SL]]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts "make_bad: $swapped cells swapped, $slvt of $total SLVT"
write_db $::env(BAD_DB)
