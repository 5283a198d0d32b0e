set_units -time ps -capacitance fF

# core clock
# The tester shifts both clocks at 100 MHz.
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# Each input comes from a neighbour's port register through an x4 buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The clocks come from a leaf of the shader core's tree, an x8 buffer.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
# The notch unit, the response reader and the copies above and below sit at the edge: one input pin and about 15 um of wire.
set_load 4 [get_ports {req_ready rsp_* ring_out_* scan_out*}]
# The L2 crossbar is further off: about 40 um of wire.
set_load 8 [get_ports {l2_req_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# request
set request_inputs [get_ports {req_valid req_surface* req_u* req_v* req_tag*}]
set_input_delay {*}$core -max 320 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 320 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# response
set response_outputs [get_ports {rsp_valid rsp_texel* rsp_tag*}]
set_output_delay {*}$core -max 365 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs
set_input_delay {*}$core -max 365 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# l2 port
set l2_inputs [get_ports {l2_req_credit l2_rsp_valid l2_rsp_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr*}]
set_input_delay {*}$core -max 500 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 500 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan hop between abutted copies
# A chain leaves through a latch that opens on the falling edge, so the next copy sees its bit between 0.35 and 0.65 of the period.
foreach {clock period ports} [list $core $core_period {0 14} $ring $ring_period {15 15}] {
  lassign $ports first last
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$clock -max [expr {0.65 * $period}] $scan_inputs
  set_input_delay {*}$clock -min [expr {0.35 * $period}] $scan_inputs
  set_output_delay {*}$clock -max [expr {0.35 * $period}] $scan_outputs
  set_output_delay {*}$clock -min [expr {-0.35 * $period}] $scan_outputs
}

# scan enable
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# resets
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Both resets are asynchronous into two-flop synchronizers, and reach them within a functional core period.
set_max_delay -ignore_clock_latency -from $resets 800
# The synchronizers settle any arrival, so the resets carry no hold check.
set_false_path -hold -from $resets

# ring handshake
# The ring node reaches the configuration registers only through the synchronized handshake, with the packet held stable.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 800
# The acknowledge returns to the ring node through its own synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 800
# The synchronizers take whichever edge comes first, so the crossing carries no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise for the acknowledge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
