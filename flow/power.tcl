source flow/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $max_routing_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macro grids
# SRAM supply pins are M4 bars along the macro, which the M5 straps cross. The floorplan turns no macro a quarter.
define_pdn_grid -name upright_macros -macro -default -orient {R0 R180 MX MY} -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid upright_macros -layers {M4 M5}

pdngen
check_supplies
save_stage power
