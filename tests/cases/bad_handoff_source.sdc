set_units -time ps -capacitance fF

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# port budgets resolved only on this machine
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 320 [get_ports req_valid]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports req_valid]
