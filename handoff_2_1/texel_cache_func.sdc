# written by make handoff with scripts/handoff_sdc.tcl from constraints/func.sdc, do not edit

set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.9 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.1 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Each input comes from a neighbour's port register through an x4 buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The clocks come from a leaf of the shader core's tree, an x8 buffer.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
# The notch unit, the response reader and the copies above and below sit at the edge: one input pin and about 15 um of wire.
set_load 4 [get_ports {req_ready rsp_* ring_out_* scan_out*}]
# The L2 crossbar is further off: about 40 um of wire.
set_load 8 [get_ports l2_req_*]

# the tree is built, so every clock is propagated
set_propagated_clock [all_clocks]
# clk budgets count from u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK, the register nearest the mean at every corner
# mean clk arrival: 195.4 ps at SS, 144.7 ps at TT, 117.6 ps at FF
# ring_clk budgets count from u_ring_reset_synchronizer.q$_DFF_P_/CLK, the register nearest the mean at every corner
# mean ring_clk arrival: 65.7 ps at SS, 49.1 ps at TT, 40.2 ps at FF

# request
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 320 [get_ports {req_valid req_surface* req_u* req_v* req_tag*}]
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 0 [get_ports {req_valid req_surface* req_u* req_v* req_tag*}]
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 320 [get_ports req_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 0 [get_ports req_ready]

# response
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 365 [get_ports {rsp_valid rsp_texel* rsp_tag*}]
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 0 [get_ports {rsp_valid rsp_texel* rsp_tag*}]
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 365 [get_ports rsp_ready]
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 0 [get_ports rsp_ready]

# l2 port
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 500 [get_ports {l2_req_credit l2_rsp_valid l2_rsp_data*}]
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 0 [get_ports {l2_req_credit l2_rsp_valid l2_rsp_data*}]
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 500 [get_ports {l2_req_valid l2_req_addr*}]
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 0 [get_ports {l2_req_valid l2_req_addr*}]

# ring
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -max 2500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -max 2500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan hop between abutted copies
# A chain leaves through a latch that opens on the falling edge, so the next copy sees its bit between 0.35 and 0.65 of the period.
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 520 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 280 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 280 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min -280 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -max 3250 [get_ports {scan_in[15]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -min 1750 [get_ports {scan_in[15]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -max 1750 [get_ports {scan_out[15]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] -min -1750 [get_ports {scan_out[15]}]

# scan enable
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -max 200 [get_ports scan_en]
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] -min 0 [get_ports scan_en]

# resets
set_input_delay -clock clk -reference_pin [get_pins {u_metadata_cache.g_entry[19].tag_q[24]$_DFF_P_/CLK}] 0 [get_ports rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_reset_synchronizer.q$_DFF_P_/CLK}] 0 [get_ports ring_rst_n]
# Both resets are asynchronous into two-flop synchronizers, and reach them within a core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 800
# The synchronizers settle any arrival, so the resets carry no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring handshake
# The ring node reaches the configuration registers only through the synchronized handshake, with the packet held stable.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 800
# The acknowledge returns to the ring node through its own synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 800
# The synchronizers take whichever edge comes first, so the crossing carries no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise for the acknowledge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
