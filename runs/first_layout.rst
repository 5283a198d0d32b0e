First layout
============

The first pass took the placed design through scan stitching, the clock trees,
global and detailed routing, the ECO stage and the GDS. Slack in the table of
runs is the flow's own, at SS with both corners loaded for repair; the
sign-off figures are in the record of the first sign-off run.

Detailed routing stopped at first with DRT-0073 on all 521 pins of the
metadata macro. Turned to face south, its M4 pins stand across the horizontal
M4 tracks at the track pitch, so no via or wire reaches one without shorting a
neighbour. The macro now stands upright in the northeast corner with its pins
facing west, its y rounded down to the M4 pitch. The next route left 31 M4
spacing violations at the pins on the notch's east face, because the notch
obstruction counts as wide metal (0.072 um spacing) and the pins were inset
only 0.024 um. Pins are now inset by the wide-metal spacing. The filler step
then stopped with DPL-0050, because the rows need fillers of all three
thresholds, and it now has them.

Sign-off's electrical check failed the port buffers: 23 inputs met logic or
flops directly. The clock-tree stage now puts a buffer on every such port and
marks the port buffers don't-touch, since repair at global route had removed
13 of the scan input buffers.

The Liberty views first differed from the routed block by up to 14 ps on the
ring input hold arcs, because the router's timer takes a gate's inputs as
switching together. The view hook turns that off, and every port arc now lies
within 5 ps at SS, TT and FF (worst -4.4, -2.4 and -1.4 ps).

A hold margin of 10 ps gave 5,003 hold buffers and routed hold of +6.0 ps;
15 ps gave 6,517 buffers and +10.8 ps. The margin stays at 15 ps, because hold
inside a block read 4 to 6 ps worse in flat timing at a top.

============================ =========== ==========
Figure                       Run 5 to 8  Limit
============================ =========== ==========
clk insertion at SS          226 ps      350 ps
clk skew at SS               36.5 ps     80 ps
routed setup WNS             +9.0 ps     0
routed hold WNS              +10.8 ps    0
router violations            0           0
cells (routed)               59,028
SLVT share                   3.0%        32%
============================ =========== ==========

Not run in this pass: DRC and LVS of the GDS, IR drop, power, and the
functional checks on the netlist; the first sign-off run covers them.
