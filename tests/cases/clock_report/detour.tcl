# Generates the bad input of clock-report-bad: a copy of the database in which the leaf clock buffer with the
# most register loads is moved to the far corner of the core, so that its branch takes a long detour.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr loads
    }
  }
  if {$loads > $most} {
    set most $loads
    set leaf $inst
  }
}
if {$leaf eq ""} {
  puts "detour: no leaf clock buffer found"
  exit 1
}

set core [$block getCoreArea]
lassign [$leaf getLocation] x y
set far_x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMax] - [[$leaf getMaster] getWidth] : [$core xMin]}]
set far_y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - [[$leaf getMaster] getHeight] : [$core yMin]}]
$leaf setPlacementStatus PLACED
$leaf setLocation $far_x $far_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "detour: %s with %d register loads moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$leaf getName] $most \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($far_x) / $dbu}] [expr {double($far_y) / $dbu}]]
write_db $::env(BAD_DB)
