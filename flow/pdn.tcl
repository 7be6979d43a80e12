add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps over cells and srams, and the block's supply pins on M7
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays break the 45 nm cut spacing of the DRC deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# the fakeram supply pins are M4 bars across the macro, joined by the M5 straps above
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master -halo [lrepeat 4 $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
