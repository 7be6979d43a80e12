# optimize_mirroring in a session of its own: the clock-tree stage writes its placed database, this session flips
# the cells and lists every cell whose orientation changed, with its origin, and the stage takes both (flow/cts.tcl)
read_db $::env(MIRROR_IN)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set handle [open $::env(MIRROR_OUT).tmp w]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getOrient]} {
    puts $handle "[$inst getName] [$inst getOrient] [$inst getLocation]"
  }
}
close $handle
file rename -force $::env(MIRROR_OUT).tmp $::env(MIRROR_OUT)
