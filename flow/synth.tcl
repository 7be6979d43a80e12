yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
file mkdir $report_dir

foreach lib [concat $synth_libs [list $sram_lib]] {
  read_liberty -lib $lib
}

# elaborate with one module per instance
read_slang --best-effort-hierarchy --top $design {*}$rtl_files
hierarchy -check -top $design

# keep each top-level instance as a unit and flatten everything below it
tee -q -o $build_dir/units.txt select -list $design/c:* %M
set handle [open $build_dir/units.txt]
set units {}
foreach line [split [string trim [read $handle]] \n] {
  if {[string first / $line] < 0 && $line ne ""} {
    lappend units $line
  }
}
close $handle
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
# the solver's floating-point units are mapped in ABC runs of their own and go back into the solver right after
# ABC: on the netlist with no wires the solver's worst path is then +58.9 ps at SS against +43.6 ps when the solver
# is mapped in one run (run record R38)
set arithmetic_units {{f24_add*} {f24_mul*} {f24_rcp*} {f24_to_int*} {f24_align*}}
setattr -mod -set keep_hierarchy 1 {*}$arithmetic_units
flatten

# generic synthesis without the stock adder map, spelled out so that every register of the RTL comes through
# under its own name, for the sign-off's register-by-register proof against the RTL:
# - no fsm pass: fsm_recode re-encodes the solver's state register into new flops with no RTL name;
# - -keepdc on opt, opt_expr and wreduce: opt_merge then merges no flip-flop whose initial value is undefined (all of
#   ours) with an equal one, and opt_dff keeps a flip-flop whose input is constant rather than tying its output off
#   (the carry-save bits, the pipeline copies and the instruction bits that the register report lists);
# - memory -nordff: memory_dff would fold the registers behind the twiddle and program ROMs into the ROMs' read
#   ports, and memory_map would then rebuild them on the address side.
hierarchy -check -top $design
yosys proc
opt_expr -keepdc
opt_clean
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
opt_clean -purge

# name every flop after the net it drives, so scan and constraints find it
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _reg {t:$_*DLATCH*}

# map flops and logic
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $synth_libs {
  if {[string match *SEQ* $lib]} {
    set seq_lib $lib
  }
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -fast
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}

# map for delay and size to the target. No dc2: its rewriting, which does not keep levels, turned the prefix adders
# into ripple chains (the update unit's AIG went from 23 to 79 levels, 780 ps in ABC's own timing against 540 ps
# without it), so the target stopped binding in every unit with an adder (run record R38)
set abc_script $build_dir/abc.script
set handle [open $abc_script w]
foreach line [list strash "&get -n" "&fraig -x" "&put" scorr strash "dch -f" "map -D $synth_delay_target" topo \
                "stime -c" "buffer -c" "upsize -c -D $synth_delay_target" "dnsize -c -D $synth_delay_target"] {
  puts $handle $line
}
close $handle
set handle [open $build_dir/abc.constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
abc -script $abc_script -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# the arithmetic units go back into their unit, which keeps its hierarchy for the report by unit below
setattr -mod -unset keep_hierarchy {*}$arithmetic_units
flatten
opt_clean -purge

# ties and port buffers: a tie cell for each constant pin. One tie cell for the whole unit drove some 75 loads
# across the die, the D pins of the kept registers whose input is constant among them, and left 44 slew violations
# after routing that the ECO stage could not repair (run R28)
setundef -zero
hilomap -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# cells by unit, before the units are flattened
tee -q -o $report_dir/synth_stat.txt stat -top $design {*}$liberty_args -liberty $sram_lib
set handle [open $report_dir/synth_stat.txt]
set text [read $handle]
close $handle
set counts {}
set areas {}
set module ""
foreach line [split $text \n] {
  if {[regexp {^=== (\S+) ===} $line -> module]} continue
  if {[string match "=== design hierarchy ===*" $line]} {
    set module ""
  }
  if {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    dict set counts $module $count
  }
  if {[regexp {Chip area for module '\\?([^']+)': ([0-9.]+)} $line -> name area]} {
    dict set areas $name $area
  }
}
set handle [open $report_dir/synth_units.rpt w]
puts $handle [format "%-40s %8s %12s" unit cells area_um2]
set total 0
foreach module [concat [lsort $units] [list $design]] {
  set count [expr {[dict exists $counts $module] ? [dict get $counts $module] : 0}]
  set area [expr {[dict exists $areas $module] ? [dict get $areas $module] : 0}]
  set name [expr {$module eq $design ? "(top level)" : [regsub {^[^$]*\$} $module ""]}]
  set type [lindex [split $module \$] 0]
  puts $handle [format "%-40s %8d %12.1f  %s" $name $count $area $type]
  incr total $count
}
puts $handle [format "%-40s %8d" total $total]
close $handle

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $report_dir/synth_cells.rpt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
