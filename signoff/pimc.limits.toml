kind = "block"
kit = "asap7"
cells = 104000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "ul_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.452]

[[timing.port]]
name = "ul_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.452]

[[timing.port]]
name = "bas_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.452]

[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.83]
output_ns = [0.0, 1.83]
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.83]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.83]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_cycles_per_bin"
max = 2.0

[[goal]]
figure = "bench_bus_latency_cycles"
max = 9

[[goal]]
figure = "bench_fft_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"
min = 46290
max = 46300

[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.0
