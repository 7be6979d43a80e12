{
  "top": "pimc",
  "files": [
    "rtl/accum_lane.v",
    "rtl/accum_update.v",
    "rtl/ahb_regs.v",
    "rtl/bin_path.v",
    "rtl/booth_dot2.v",
    "rtl/booth_mul.v",
    "rtl/booth_pp.v",
    "rtl/booth_row.v",
    "rtl/capture.v",
    "rtl/capture_ctrl.v",
    "rtl/clock_gate.v",
    "rtl/compress_42.v",
    "rtl/compress_52.v",
    "rtl/compress_tree.v",
    "rtl/config_cdc.v",
    "rtl/cross_accum.v",
    "rtl/f24_add.v",
    "rtl/f24_align.v",
    "rtl/f24_lzc.v",
    "rtl/f24_mul.v",
    "rtl/f24_rcp.v",
    "rtl/f24_to_int.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_engine.v",
    "rtl/fft_round.v",
    "rtl/fft_transpose.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/pimc.v",
    "rtl/prefix_add.v",
    "rtl/record_port.v",
    "rtl/reset_sync.v",
    "rtl/solver.v",
    "rtl/solver_program.v",
    "rtl/solver_regfile.v",
    "rtl/sram_256x128.v",
    "rtl/status_cdc.v",
    "rtl/status_counts.v",
    "rtl/subtract.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "hclk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=contract +seed=2",
      "+test=rb_edges +seed=3",
      "+test=clear_antenna +seed=4",
      "+test=block_shift +seed=5",
      "+test=overrun +seed=6",
      "+test=status_clear +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_hclk +seed=9",
      "+test=reset_both +seed=10",
      "+test=reset_both +seed=11",
      "+test=reset_clk +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pimc.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pimc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
