include = ["signoff/pimc.limits.toml", "signoff/pimc.power.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/flow/final.odb"
synth = "build/flow/synth.v"
gds = "build/flow/final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin reaches only its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_reg", "u_config_cdc.acknowledge_reg", "u_config_cdc.receiver_reset_reg",
        "u_status_cdc.request_reg", "u_status_cdc.acknowledge_reg", "u_status_cdc.receiver_reset_reg",
        "u_rst_clk.rst_n_out_reg", "u_rst_hclk.rst_n_out_reg"]
reason = "handshake toggles and each domain's synchronized reset, each taken into the other domain through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold*", "u_status_cdc.hold*"]
reason = "hold registers of the two bundles, captured only after the synchronized request toggle changes and held until acknowledged"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every register transfer completes with no wait state and an OKAY response, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit access to the word at ahb_haddr[11:2]; the size is ignored and only htrans[1] tells an active transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 27"

[[retimed]]
registers = ["u_fft_engine.product*.u_twiddle.cos_magnitude*", "u_fft_engine.product*.u_twiddle.sin_magnitude*",
             "u_solver.ir_*"]
reason = "synthesis moves the registers behind the twiddle and program ROMs to the ROMs' address side, so they have no partner by name"

# The registers of the RTL that synthesis merges with an equal or constant register (carry-save sum bits, the FFT's
# low write-address bits, pipeline copies), recodes (the solver's instruction and state registers) or moves ahead of
# a ROM (the twiddle ROMs' magnitude and fold registers), bit by bit: the 232 that the rtl check left without a partner
# once every SRAM clock passed a clock gate (run records R18 and R22). What they feed rests on the check's random
# cycles, not on a proof; make rtl-delta still stands beside it.
[[retimed]]
registers = [
  "u_bin_path.clean1", "u_bin_path.g_stage[1].tag[0]", "u_bin_path.g_stage[1].tag[1]",
  "u_bin_path.u_subtract.g_branch[0].u_im.csa_sum[0]", "u_bin_path.u_subtract.g_branch[0].u_im.csa_sum[1]",
  "u_bin_path.u_subtract.g_branch[0].u_re.csa_sum[0]", "u_bin_path.u_subtract.g_branch[0].u_re.csa_sum[1]",
  "u_bin_path.u_subtract.g_branch[1].u_im.csa_sum[0]", "u_bin_path.u_subtract.g_branch[1].u_im.csa_sum[1]",
  "u_bin_path.u_subtract.g_branch[1].u_re.csa_sum[0]", "u_bin_path.u_subtract.g_branch[1].u_re.csa_sum[1]",
  "u_bin_path.u_subtract.g_branch[2].u_im.csa_sum[0]", "u_bin_path.u_subtract.g_branch[2].u_im.csa_sum[1]",
  "u_bin_path.u_subtract.g_branch[2].u_re.csa_sum[0]", "u_bin_path.u_subtract.g_branch[2].u_re.csa_sum[1]",
  "u_bin_path.weight_lane1[1]", "u_cross_accum.entry[0].u_lane.u_mul.csa_sum[0]",
  "u_cross_accum.entry[0].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[0].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[1].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[1].u_lane.u_mul.csa_sum[2]",
  "u_cross_accum.entry[1].u_lane.u_mul.csa_sum[3]", "u_cross_accum.entry[2].u_lane.u_mul.csa_sum[0]",
  "u_cross_accum.entry[2].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[2].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[3].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[3].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[3].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[3].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[4].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[4].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[4].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[4].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[5].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[5].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[5].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[5].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[6].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[6].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[6].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[6].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[7].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[7].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[7].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[7].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[8].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[8].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[8].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[8].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[9].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[9].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[9].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[9].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[10].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[10].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[10].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[10].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[11].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[11].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[11].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[11].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[12].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[12].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[12].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[12].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[13].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[13].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[13].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[13].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.entry[14].u_lane.u_mul.csa_sum[0]", "u_cross_accum.entry[14].u_lane.u_mul.csa_sum[1]",
  "u_cross_accum.entry[14].u_lane.u_mul.csa_sum[2]", "u_cross_accum.entry[14].u_lane.u_mul.csa_sum[3]",
  "u_cross_accum.update_second", "u_fft_engine.branch_capture[0].u_capture.fft_write_addr[0]",
  "u_fft_engine.branch_capture[0].u_capture.fft_write_addr[1]", "u_fft_engine.out_phase[0]",
  "u_fft_engine.product[1].u_product_im.csa_sum[0]", "u_fft_engine.product[1].u_product_im.csa_sum[1]",
  "u_fft_engine.product[1].u_product_re.csa_sum[0]", "u_fft_engine.product[1].u_product_re.csa_sum[1]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[0]", "u_fft_engine.product[1].u_twiddle.cos_magnitude[1]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[2]", "u_fft_engine.product[1].u_twiddle.cos_magnitude[3]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[4]", "u_fft_engine.product[1].u_twiddle.cos_magnitude[5]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[6]", "u_fft_engine.product[1].u_twiddle.cos_magnitude[7]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[8]", "u_fft_engine.product[1].u_twiddle.cos_magnitude[9]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[10]", "u_fft_engine.product[1].u_twiddle.cos_magnitude[11]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[12]", "u_fft_engine.product[1].u_twiddle.cos_magnitude[13]",
  "u_fft_engine.product[1].u_twiddle.cos_magnitude[14]", "u_fft_engine.product[1].u_twiddle.fold_index[0]",
  "u_fft_engine.product[1].u_twiddle.fold_index[1]", "u_fft_engine.product[1].u_twiddle.fold_index[2]",
  "u_fft_engine.product[1].u_twiddle.fold_index[3]", "u_fft_engine.product[1].u_twiddle.fold_index[4]",
  "u_fft_engine.product[1].u_twiddle.fold_index[5]", "u_fft_engine.product[1].u_twiddle.fold_index[6]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[0]", "u_fft_engine.product[1].u_twiddle.sin_magnitude[1]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[2]", "u_fft_engine.product[1].u_twiddle.sin_magnitude[3]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[4]", "u_fft_engine.product[1].u_twiddle.sin_magnitude[5]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[6]", "u_fft_engine.product[1].u_twiddle.sin_magnitude[7]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[8]", "u_fft_engine.product[1].u_twiddle.sin_magnitude[9]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[10]", "u_fft_engine.product[1].u_twiddle.sin_magnitude[11]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[12]", "u_fft_engine.product[1].u_twiddle.sin_magnitude[13]",
  "u_fft_engine.product[1].u_twiddle.sin_magnitude[14]", "u_fft_engine.product[2].u_product_im.csa_sum[0]",
  "u_fft_engine.product[2].u_product_im.csa_sum[1]", "u_fft_engine.product[2].u_product_re.csa_sum[0]",
  "u_fft_engine.product[2].u_product_re.csa_sum[1]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[0]",
  "u_fft_engine.product[2].u_twiddle.cos_magnitude[1]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[2]",
  "u_fft_engine.product[2].u_twiddle.cos_magnitude[3]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[4]",
  "u_fft_engine.product[2].u_twiddle.cos_magnitude[5]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[6]",
  "u_fft_engine.product[2].u_twiddle.cos_magnitude[7]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[8]",
  "u_fft_engine.product[2].u_twiddle.cos_magnitude[9]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[10]",
  "u_fft_engine.product[2].u_twiddle.cos_magnitude[11]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[12]",
  "u_fft_engine.product[2].u_twiddle.cos_magnitude[13]", "u_fft_engine.product[2].u_twiddle.cos_magnitude[14]",
  "u_fft_engine.product[2].u_twiddle.fold_index[1]", "u_fft_engine.product[2].u_twiddle.fold_index[2]",
  "u_fft_engine.product[2].u_twiddle.fold_index[3]", "u_fft_engine.product[2].u_twiddle.fold_index[4]",
  "u_fft_engine.product[2].u_twiddle.fold_index[5]", "u_fft_engine.product[2].u_twiddle.fold_index[6]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[0]", "u_fft_engine.product[2].u_twiddle.sin_magnitude[1]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[2]", "u_fft_engine.product[2].u_twiddle.sin_magnitude[3]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[4]", "u_fft_engine.product[2].u_twiddle.sin_magnitude[5]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[6]", "u_fft_engine.product[2].u_twiddle.sin_magnitude[7]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[8]", "u_fft_engine.product[2].u_twiddle.sin_magnitude[9]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[10]", "u_fft_engine.product[2].u_twiddle.sin_magnitude[11]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[12]", "u_fft_engine.product[2].u_twiddle.sin_magnitude[13]",
  "u_fft_engine.product[2].u_twiddle.sin_magnitude[14]", "u_fft_engine.product[3].u_product_im.csa_sum[0]",
  "u_fft_engine.product[3].u_product_im.csa_sum[1]", "u_fft_engine.product[3].u_product_re.csa_sum[0]",
  "u_fft_engine.product[3].u_product_re.csa_sum[1]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[0]",
  "u_fft_engine.product[3].u_twiddle.cos_magnitude[1]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[2]",
  "u_fft_engine.product[3].u_twiddle.cos_magnitude[3]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[4]",
  "u_fft_engine.product[3].u_twiddle.cos_magnitude[5]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[6]",
  "u_fft_engine.product[3].u_twiddle.cos_magnitude[7]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[8]",
  "u_fft_engine.product[3].u_twiddle.cos_magnitude[9]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[10]",
  "u_fft_engine.product[3].u_twiddle.cos_magnitude[11]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[12]",
  "u_fft_engine.product[3].u_twiddle.cos_magnitude[13]", "u_fft_engine.product[3].u_twiddle.cos_magnitude[14]",
  "u_fft_engine.product[3].u_twiddle.fold_index[0]", "u_fft_engine.product[3].u_twiddle.fold_index[1]",
  "u_fft_engine.product[3].u_twiddle.fold_index[2]", "u_fft_engine.product[3].u_twiddle.fold_index[3]",
  "u_fft_engine.product[3].u_twiddle.fold_index[4]", "u_fft_engine.product[3].u_twiddle.fold_index[5]",
  "u_fft_engine.product[3].u_twiddle.fold_index[6]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[0]",
  "u_fft_engine.product[3].u_twiddle.sin_magnitude[1]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[2]",
  "u_fft_engine.product[3].u_twiddle.sin_magnitude[3]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[4]",
  "u_fft_engine.product[3].u_twiddle.sin_magnitude[5]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[6]",
  "u_fft_engine.product[3].u_twiddle.sin_magnitude[7]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[8]",
  "u_fft_engine.product[3].u_twiddle.sin_magnitude[9]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[10]",
  "u_fft_engine.product[3].u_twiddle.sin_magnitude[11]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[12]",
  "u_fft_engine.product[3].u_twiddle.sin_magnitude[13]", "u_fft_engine.product[3].u_twiddle.sin_magnitude[14]",
  "u_fft_engine.twiddle_index[2][1]", "u_fft_engine.twiddle_index[2][2]", "u_fft_engine.twiddle_index[2][3]",
  "u_fft_engine.twiddle_index[2][4]", "u_fft_engine.twiddle_index[2][5]", "u_fft_engine.twiddle_index[2][6]",
  "u_fft_engine.twiddle_index[2][7]", "u_fft_engine.twiddle_index[2][8]", "u_fft_engine.twiddle_index[3][0]",
  "u_fft_engine.u_round_0_im.shifted[18]", "u_fft_engine.u_round_0_im.shifted[19]",
  "u_fft_engine.u_round_0_re.shifted[18]", "u_fft_engine.u_round_0_re.shifted[19]", "u_solver.ir_a[0]",
  "u_solver.ir_a[1]", "u_solver.ir_a[2]", "u_solver.ir_a[3]", "u_solver.ir_b[0]", "u_solver.ir_b[1]",
  "u_solver.ir_b[2]", "u_solver.ir_b[3]", "u_solver.ir_b[4]", "u_solver.ir_d[0]", "u_solver.ir_d[1]",
  "u_solver.ir_d[2]", "u_solver.ir_d[3]", "u_solver.ir_d[4]", "u_solver.ir_op[0]", "u_solver.ir_op[1]",
  "u_solver.ir_op[2]", "u_solver.state[0]", "u_solver.state[1]", "u_solver.state[2]"
]
reason = "synthesis merges these registers with equal or constant ones, recodes the solver's instruction and state registers and moves the twiddle ROMs' output registers ahead of the ROMs"
