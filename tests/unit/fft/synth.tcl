yosys -import
source flow/settings.tcl

set out $::env(UNIT_OUT)
set rtl_files $::env(UNIT_RTL)

foreach lib [concat $synth_libs [list $sram_lib]] {
  read_liberty -lib $lib
}

read_slang --best-effort-hierarchy --top fft_engine {*}$rtl_files
hierarchy -check -top fft_engine

# the submodules stay whole so that their cells can be counted
setattr -mod -set keep_hierarchy 1 clock_gate* fft_transpose* fft_butterfly* fft_round* fft_twiddle* booth_dot2* capture*
flatten

synth -top fft_engine -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
opt_clean -purge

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
abc -D $synth_delay_target {*}$liberty_args {*}$dont_use_args
opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -q -o $out/synth_stat.txt stat {*}$liberty_args

# flat copy for placement, clock gates kept as cells
setattr -mod -unset keep_hierarchy
setattr -mod -set keep_hierarchy 1 clock_gate*
flatten
opt_clean -purge
tee -q -o $out/synth_flat.txt stat {*}$liberty_args
write_verilog -noattr $out/fft_engine.v
