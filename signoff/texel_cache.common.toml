# modes, macros, scan, port drivers and crossings of both releases

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves through a lockup latch that is open while its clock is low, for hold between abutted copies"

# drivers and loads, as the constraints choose them
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "l2_req_*"
load_ff = 8

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# shift mode keeps the functional budgets and adds the scan hop
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# the scan hop in functional mode, timed at the core and ring periods once the chains are stitched
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [1.75, 3.25]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [-1.75, 1.75]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.28, 0.52]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.28, 0.28]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [3.5, 6.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-3.5, 3.5]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.2]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
# The request port's synchronizer has req_ready for its second stage, which also takes FIFO room (the reservation
# count, the FIFO read and the request taken), the tag stage's advance (its stall, from the tag array's compare
# stage and the miss queue's ready), the drain and the core reset: registers of the core clock, the ready
# condition that the stage is ANDed with.
gated_by = ["req_valid", "u_address_generator.req_ready", "u_address_generator.reserved", "u_hit_fifo.fifo_read_valid", "u_tag_array.*", "u_fill_sequencer.miss_ready", "u_config_registers.acknowledge", "u_config_registers.flush", "u_config_registers.u_request_synchronizer.q", "u_core_reset_synchronizer.q"]
reason = "asynchronous reset port, into the core's two-flop synchronizer and the request port's, whose second stage is req_ready"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, into its own two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_config_registers.acknowledge"]
reason = "four-phase handshake between the ring node and the configuration registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.words*"]
reason = "the packet is held stable while the synchronized request is raised"
