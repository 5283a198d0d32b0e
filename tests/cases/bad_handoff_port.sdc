set_units -time ps -capacitance fF

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# req_colour is no port of the block
set_input_delay -clock clk -max 320 [get_ports {req_valid req_colour*}]
set_input_delay -clock clk -min 0 [get_ports {req_valid req_colour*}]
