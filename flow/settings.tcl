set top texel_cache
set threads 8

# technology
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {R L SL} { file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# macros
set bank_macro fakeram_256x64
set bank_hierarchy u_texel_banks.*
set metadata_macro fakeram7_64x256
set fifo_macro fakeregfile_128x64
set macro_masters [list $bank_macro $metadata_macro $fifo_macro]
set macro_lefs [lmap name $macro_masters { file join $platform lef $name.lef }]
set macro_libs [lmap name $macro_masters { file join $platform lib NLDM $name.lib }]

# libraries by corner
set threshold_flavors {LVT RVT SLVT}
set library_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set corner_names {slow SS fast FF typical TT}
foreach {corner process} $corner_names {
  set libraries($corner) {}
  foreach flavor $threshold_flavors {
    foreach {group release} $library_groups {
      lappend libraries($corner) [file join $platform lib NLDM asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release]
    }
  }
}

# no scan twin for DFFHQx4, and the platform's thin cells crowd the pins
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set dont_use_synthesis [concat $dont_use_layout {SDF* ICG*}]
set slvt_share_limit 0.32

# floorplan
set utilization 0.53
# Scan flops and repair buffers grow the synthesized cell area by 17% at 800 ps (7,831 to 9,195 um2).
set placement_growth 1.17
set aspect 1.6
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.25
set core_margin 1.08
set macro_halo 2.0
set bank_gap 2.0
set bank_channel 25.0
set min_row_length 14.0

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_track_step 4
set abutment_column_share 0.5

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.192 pitch 10.8 offset 1.0}
set m6_m7_cut_pitch {0.34 0.08}

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
set placement_density 0.62
set response_strip_width 6.0

# spare cells
# The mix follows the 1,729 cells of release 1.1's functional ECO. Its 649 AND-OR gates count as an AOI and an
# inverter each, its 126 OR-AND gates as an OAI and an inverter, and its 11 small AND, OR and NOR gates are split
# over NAND2 and NOR2. That ECO took no XOR2 or MUX2, and every kind still gets at least one cell a cluster.
# The platform has no MUX2 cell, so AO22 stands in for it with a cluster inverter on the select.
set spare_share 0.01
set spare_pitch 30.0
set spare_cluster_width 4.0
set spare_kinds {
  inv INVx1_ASAP7_75t_R 1194
  buf BUFx3_ASAP7_75t_R 263
  aoi AOI221x1_ASAP7_75t_R 649
  oai OAI22x1_ASAP7_75t_R 126
  nand2 NAND2x1_ASAP7_75t_R 6
  nor2 NOR2x1_ASAP7_75t_R 5
  xor2 XOR2x1_ASAP7_75t_R 0
  mux2 AO22x1_ASAP7_75t_R 0
  sdf SDFHx1_ASAP7_75t_R 261
}
set spare_tie TIELOx1_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 35
set clock_max_slew 55
set clock_insertion_limit 350
set clock_skew_limit 80

# timing repair
# Hold is repaired on estimated wires after the tree and at global route. The margin covers 99% of the hold
# slack that sign-off found below these estimates, at the endpoints within 25 ps of failing on run 11's
# layout (7.6 ps after the tree, 8.4 ps at global route). The few beyond it are mended on extracted wires.
set hold_margin 8.5
# The SRAM inputs need about 50 ps of hold at the fast corner, five plain buffers each. Hold repair alone may
# take the platform's delay cells, which give that delay with fewer cells.
set hold_delay_cells {HB*xp67_ASAP7_75t_*}
set input_hold_cell HB1xp67_ASAP7_75t_R
# Repairs keep this much setup in hand on the L2 response inputs, for the aim of 15 ps there at sign-off and
# the 6.3 ps by which the flow read these paths better than sign-off on run 32's layout (make correlation).
set input_setup_margin 25
# Hold on the L2 response inputs is repaired to this margin: the ECO margin, the 3.3 ps by which the flow read
# their hold better than sign-off on run 32's layout, and about a picosecond that rerouting took.
set input_hold_margin 8.0

# routing stage
# Detailed routing starts only when global routing leaves setup within this slack.
set route_entry_slack -20
set fill_cells [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
set extraction_rules $platform/rcx_patterns.rules
# The platform's via resistances in ohms, which sign-off's extraction puts on the cut layers. The rules file
# gives vias the same values, so extraction sees them either way.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# eco stage
# The routed block is mended when extracted hold slack falls under this margin, or setup or a limit fails.
# Extracted as sign-off extracts, hold came out at most 3.4 ps above sign-off's at the endpoints within
# 25 ps of failing.
set eco_hold_margin 3.5
# Setup is mended too where it is under this margin. On run 23's layout the stage read the port paths up to
# 3.5 ps better than sign-off did (l2_rsp_data to a staging slot: +2.0 ps here, -1.5 ps at sign-off).
set eco_setup_margin 5.0
