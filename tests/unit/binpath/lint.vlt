`verilator_config

// the dropped low bits of the products and the final sum, and the unused tag and bus bits
lint_off -rule UNUSEDSIGNAL -file "*/subtract.v" -match "*dot_re*"
lint_off -rule UNUSEDSIGNAL -file "*/subtract.v" -match "*dot_im*"
lint_off -rule UNUSEDSIGNAL -file "*/subtract.v" -match "*total*"
lint_off -rule UNUSEDSIGNAL -file "*/bin_path.v" -match "*tag0*"
lint_off -rule UNUSEDSIGNAL -file "*/ahb_regs.v" -match "*haddr*"
lint_off -rule UNUSEDSIGNAL -file "*/ahb_regs.v" -match "*htrans*"
lint_off -rule UNUSEDSIGNAL -file "*/ahb_regs.v" -match "*hwdata*"

// shared arithmetic, linted by its own bench
lint_off -file "*/booth_*.v"
lint_off -file "*/compress_*.v"
lint_off -file "*/prefix_add.v"

// the clock gate's latch model reads its enable outside the clock edge
lint_off -rule SYNCASYNCNET
