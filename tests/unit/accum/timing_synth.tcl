yosys -import
source flow/settings.tcl

set out $::env(OUT)
set rtl_files $::env(RTL_FILES)

foreach lib $synth_libs {
  read_liberty -lib $lib
}
read_slang --top cross_accum {*}$rtl_files
hierarchy -check -top cross_accum
setattr -mod -set keep_hierarchy 1 clock_gate
flatten

synth -top cross_accum -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
opt_clean -purge
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
  if {[string match *SEQ* $lib]} {
    set seq_lib $lib
  }
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -fast

# the flow's mapping, or abc's map command held to the delay target
if {$::env(MAPPING) eq "map"} {
  set target $synth_delay_target
  abc -script "+strash;dch,-f;map,-D,$target;topo" {*}$liberty_args {*}$dont_use_args
} else {
  abc -D $synth_delay_target {*}$liberty_args {*}$dont_use_args
}
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
tee -q -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
