set design pimc
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set report_dir $build_dir/reports
set threads 8

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# libraries
set sram_master fakeram_256x128
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_lef $lef_dir/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

proc corner_libs {vts corner} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# the first flavour gives flops, clock buffers and the synthesized logic; RVT takes only the cells with setup
# slack to spare, after routing
set vt_flavours {LVT SLVT RVT}
set slvt_max_pct 32
set slow_libs [concat [corner_libs $vt_flavours SS] [list $sram_lib]]
set fast_libs [concat [corner_libs $vt_flavours FF] [list $sram_lib]]

# synthesis
set synth_libs [corner_libs LVT SS]
# the logic budget of a register path is 904 ps less clock-to-Q, setup and uncertainty (about 140 ps),
# less 15% for wires and the 5% derate
set synth_delay_target 650
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# flops stay LVT and are never resized, the LVT delay cells, which the xp pattern bars, are freed for hold repair,
# and no repair picks an RVT cell
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# floorplan
set die_width 170.1
set die_height 272.16
set core_margin 0.54
set site asap7sc7p5t
set sram_channel 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_halo 0.5
set south_row_end 95

# the plan's 56% of the core in cells, taps and srams, with 6 points either way for the cells that repair
# adds after global placement and for the error of the cell estimate
set utilization_band {50 62}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.2
set clock_pin_offset 2.0

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5
set chip_layers {M8 M9}

# power grid
set rail_width 0.018
# width, spacing, pitch and offset, with an M5 pitch of 2.7 um that halves the worst drop of the platform's 5.4 um
set m5_strap {0.12 0.072 2.7 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.448 10.8 1.0}
set m7_cut_pitch {0.078 0.078}
set m8_m9_resistance {M8 8.4e-3 M9 8.9e-3}

# scan
set scan_flop SDFHx1_ASAP7_75t_L
set scan_clocks {clk 8 hclk 1}

# placement and repair, margins in ps
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L
set slew_margin 20
set cap_margin 20
set setup_margin 0
set hold_margin 10
set setup_rounds 3
