# Register report: what the stock Yosys optimisation would do to the RTL's registers, register by register.
# The flow's synthesis (flow/synth.tcl) keeps every register; this report is where the registers that the stock
# passes would merge, tie off, recode or move come from, as findings on the RTL. It reads the RTL as written, names
# every flip-flop bit after the net it drives, and then runs the passes that the flow leaves out or restricts:
#   opt_merge and opt_dff without -keepdc (equal registers merged, registers with a constant input tied off),
#   fsm_detect (state registers that fsm would recode) and memory_dff (registers folded into a ROM's read port).
# Output: the pass logs and flip-flop lists in $report_dir (register_report*), which scripts/register_report.py
# turns into register_report.txt, one line per register bit that a pass takes away. Not an input of any other stage.
yosys -import
source flow/settings.tcl
file mkdir $report_dir
set log_file $report_dir/register_report.log

foreach lib [concat $synth_libs [list $sram_lib]] {
  read_liberty -lib $lib
}
read_slang --best-effort-hierarchy --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
yosys proc
flatten -noscopeinfo
opt_expr -keepdc
opt_clean

# the passes that look at whole registers, before they are cut into bits
design -save rtl
tee -q -o $report_dir/register_report_fsm.log fsm_detect
tee -q -o $report_dir/register_report_rom.log memory_dff
design -load rtl

# every flip-flop bit named after the net it drives
memory -nomap -nordff
memory_map
opt_clean
simplemap t:$*dff* t:$*dlatch*
opt_clean
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}
tee -q -o $report_dir/register_report_before.txt select -list {t:$_*DFF*}

# the stock passes, naming again after each round the flip-flops that opt_dff rebuilt under a new name
tee -q -o $log_file.tmp log "register report"
for {set round 0} {$round < 3} {incr round} {
  tee -q -a $log_file.tmp debug opt_merge
  tee -q -a $log_file.tmp opt_dff
  opt_clean
  yosys rename -wire -suffix _reg {t:$_*DFF*}
  opt_expr
}
tee -q -o $report_dir/register_report_after.txt select -list {t:$_*DFF*}
file rename -force $log_file.tmp $log_file
