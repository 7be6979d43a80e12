yosys -import
source flow/settings.tcl

set out build/unit/solver/synth
file mkdir $out

foreach lib $synth_libs {
  read_liberty -lib $lib
}
read_slang --top solver {*}$::env(RTL_FILES)
hierarchy -check -top solver
setattr -mod -set keep_hierarchy 1 clock_gate
flatten

synth -top solver -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
opt_clean -purge

# name every flop after the net it drives
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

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
# ABC_SCRIPT picks a delay-oriented mapping instead of the flow's default one
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) ne ""} {
  abc {*}$liberty_args {*}$dont_use_args -script $::env(ABC_SCRIPT)
} else {
  if {[info exists ::env(ABC_DELAY)]} {
    set synth_delay_target $::env(ABC_DELAY)
  }
  abc -D $synth_delay_target {*}$liberty_args {*}$dont_use_args
}
opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -q -o $out/stat.txt stat -top solver {*}$liberty_args
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $out/cells.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/solver.v
