Boomslang-TXC integration
=========================

``texel_cache`` is delivered to the shader core as a flat ASAP7 hard macro,
and the GPU holds 96 copies. Copies are stacked north to south and abut, so
that the ring and the scan chains pass straight from the north pins of one copy
into the south pins of the next. This document describes release 2.0, which
is release 1.1's function with ``clk`` at 800 ps (1.25 GHz). The ports, the
handshakes and the behaviour in and after reset are specified in
*Boomslang-TXC interface*, and the floorplan and the clocking in
*Boomslang-TXC texel cache*. Neither is repeated here.

Release 2.0's layout is run 26 (RTL frozen at commit cfa5336, layout of
commit dc7cce8). Run 28, the whole sign-off run on it with an empty pending
list, gave SIGNOFF PASS. Every figure below names its run, and the runs are
recorded in *Runs*, section *Release 2.0: the 800 ps trial and the first full
pass*:

- Pin places, the outline's corners and the clock pin positions are taken from
  run 26's routed DEF, which moved the clock pins onto the notch's east face.
- Sign-off figures of run 26's layout come from run 27, the whole sign-off run
  with ``--record`` on it, in which every item passed. Where run 27's record
  gives no figure, run 24's is given and named. Run 24 is the whole sign-off
  run on run 23's layout (flow of commit db8eec5).
- Figures of the project's checks name the layout they were made on, run 23's
  or run 26's.

Timing, power and IR drop that touch the SRAMs rest on their typical-only
views and are estimates.

Views
-----

``make handoff`` writes the views of the routed layout into
``build/handoff/``. The LEF, the three Liberty models, the two SDC files, the
scan order and the spare list are committed in ``handoff/`` by ``make
handoff-commit``, and sign-off proves them equal to the rebuilt ones. The GDS,
the netlist and the SPEF are not committed.

============ =========================== =========================================== ============================================
View         File                        Contents                                    Made by
============ =========================== =========================================== ============================================
GDS          ``texel_cache.gds``         the routed layout with the kit's cell       ``make gds``, which streams the routed DEF
                                         layouts, the ten SRAMs as empty cells, and  and merges it with the cell layouts in
                                         the L outline in the top cell               KLayout (``flow/gds.py``)
LEF          ``texel_cache.lef``         abstract of class ``BLOCK`` and size 149.04 ``write_abstract_lef`` on the routed
                                         by 238.68 um, signal pins on M4 and M5,     database in the SS session of
                                         ``VDD`` and ``VSS`` on M7, obstructions on  ``make views``, after the notch's
                                         M1 to M7 and the threshold implant layers   routing obstructions are removed
Liberty      ``texel_cache_SS.lib``,     timing models, one for each corner          ``write_timing_model`` in ``make views``, each
             ``texel_cache_TT.lib``,                                                 corner in a separate session, on the routed
             ``texel_cache_FF.lib``                                                  database with the extracted SPEF and the
                                                                                     functional constraints less their driving
                                                                                     cells, clocks propagated
Netlist      ``texel_cache.v``           routed netlist without fill and tap cells,  ECO stage, ``write_verilog``
                                         spare cells included
SPEF         ``texel_cache.spef``        parasitics of the routed block              ECO stage, ``extract_parasitics`` with the
                                                                                     kit's rules
SDC          ``texel_cache_func.sdc``,   the block's constraints in the functional   ``scripts/handoff_sdc.tcl`` in ``make handoff``
             ``texel_cache_shift.sdc``   and the shift mode, every port budget       reads ``constraints/`` on the routed netlist
                                         resolved to a reference pin, nothing        and SPEF with all three corners loaded and
                                         sourced                                     writes each command out resolved
Scan order   ``texel_cache_scan_chains`` each chain's flops in shift order, with     the clock tree stage
             ``.txt``                    chain, position and clock                   (``flow/scan_reorder.tcl``)
Spare list   ``texel_cache_spares.txt``  every spare cell with its name, master and  ``make spare-list`` from the routed DEF of
                                         lower left corner in um                     the ECO stage
============ =========================== =========================================== ============================================

``make check-views`` compares the Liberty models with the routed block (see
*Timing models*). ``make check-handoff`` reads each hand-off SDC in a separate
session with only the hand-off netlist, its SPEF and the kit's views, and
fails on any error or warning.

The views in ``handoff/`` are run 26's, the layout that the committed flow
builds, and runs 27 and 28 signed off with them committed. ``make
check-views``, ``make check-handoff`` and ``make check-spares`` pass on them.
Run 24's sign-off read run 23's views (commit a0c8d5f), which differ in the
pins on the notch's east face. In run 23, ``clk``, ``rst_n``, ``ring_clk``,
``ring_rst_n`` and ``scan_en`` stand at x 49.80 um and y 177.660 to
178.428 um, below the notch's south face and so off every face.

Outline
-------

The outline is an L. The DEF's die area is the bounding box, and the notch at
the northwest corner is made of a placement blockage and of routing
obstructions on M1 to M7. No row enters the notch. The corners below are
those of run 26's DEF, and run 23's are the same.

===================================== =============================== ================
Item                                  Corners (um)                    Size (um)
===================================== =============================== ================
Die area, bounding box                (0, 0) to (149.04, 238.68)      149.04 x 238.68
Notch, placement blockage             (0, 179.28) to (49.68, 238.68)  49.68 x 59.40
Notch, routing obstructions M1 to M7  (0, 179.38) to (49.68, 238.68)  49.68 x 59.30
L                                     die area less the notch         32,621.88 um2
===================================== =============================== ================

The bounding box is 35,572.87 um2, and the sign-off configuration holds the die
area to it within 2% (*Boomslang-TXC texel cache*, section *RTL freeze*). The
routing obstructions start 0.1 um above the notch's south face, so that the
rail shared with the last row below it keeps its vias. The inner corner of the
L is at (49.68, 179.28).

The LEF gives the bounding box only. LEF describes a macro that is not a
rectangle by obstructions on a layer of type ``OVERLAP``, and the kit's
technology LEF defines no such layer (its ``OVERLAP`` entry is commented out).
The abstract writer of the layout tool writes no ``OVERLAP`` obstruction
either. Given an L-shaped die area in a small trial, it obstructed the notch on
every layer instead, which would bar the address unit from it. The block
therefore keeps a rectangular die area, and its abstract holds no obstruction
over the notch. The only obstruction shapes that reach into it are slivers of
the block's wiring along the south face, at most 0.06 um above it, in both the
committed LEF and the one rebuilt from run 26. The notch's south and east
faces carry the request pins, and its east face the clock, reset and scan
enable pins (see *Pins*).

A tool that reads only the LEF takes the whole box as the macro's. The core
must keep other cells and wires out of the notch apart from the address
unit, and the address unit's place in the notch must be given to the core's
placer explicitly.

The GDS carries the L as one polygon on the kit's ``BOUNDARY`` layer (100/0)
in the top cell, with its corners at (0, 0), (0, 179.28), (49.68, 179.28),
(49.68, 238.68), (149.04, 238.68) and (149.04, 0), as the stream of runs 23
and 26 reports it.

Pins
----

The two tables below were generated from run 26's routed DEF by
``scripts/pin_table.py``, which takes the DEF as its only argument.
Positions are the pin centres along the edge, x on the south and north edges
and on the notch's south face, y on the others. Each pin stands 0.072 um
inside its face, the layer's spacing to wide metal, so a wire from outside
enters the outline by that much.

======================= ====== ================ ===== ========= =======
Port                    Dir.   Edge             Layer From (um) To (um)
======================= ====== ================ ===== ========= =======
``ring_in_valid``       input  south edge       M5    77.820    77.820
``ring_in_data[15:0]``  input  south edge       M5    78.012    80.892
``scan_in[15:0]``       input  south edge       M5    81.084    83.964
``l2_rsp_data[255:0]``  input  east edge        M4    3.516     162.636
``l2_rsp_valid``        input  east edge        M4    163.260   163.260
``l2_req_credit``       input  east edge        M4    163.884   163.884
``l2_req_valid``        output east edge        M4    164.508   164.508
``l2_req_addr[34:0]``   output east edge        M4    165.132   186.348
``ring_out_valid``      output north edge       M5    77.820    77.820
``ring_out_data[15:0]`` output north edge       M5    78.012    80.892
``scan_out[15:0]``      output north edge       M5    81.084    83.964
``clk``                 input  notch east face  M4    180.876   180.876
``rst_n``               input  notch east face  M4    181.068   181.068
``ring_clk``            input  notch east face  M4    181.260   181.260
``ring_rst_n``          input  notch east face  M4    181.452   181.452
``scan_en``             input  notch east face  M4    181.644   181.644
``req_v[13:5]``         input  notch east face  M4    184.620   201.132
``req_valid``           input  notch east face  M4    203.196   203.196
``req_tag[15:0]``       input  notch east face  M4    205.260   236.220
``req_ready``           output notch south face M5    4.332     4.332
``req_surface[3:0]``    input  notch south face M5    6.156     11.628
``req_u[13:0]``         input  notch south face M5    13.452    37.164
``req_v[4:0]``          input  notch south face M5    38.988    46.284
``rsp_texel[127:0]``    output west edge        M4    2.652     155.052
``rsp_tag[15:0]``       output west edge        M4    156.252   174.252
``rsp_valid``           output west edge        M4    175.452   175.452
``rsp_ready``           input  west edge        M4    176.652   176.652
``VDD``                 inout  14 straps, at x  M7    2.816     143.216
``VSS``                 inout  14 straps, at x  M7    2.080     142.480
======================= ====== ================ ===== ========= =======

The five clock, reset and scan enable pins stand on the notch's east face at
x 49.80 um, with ``clk`` at y 180.876 um, 1.6 um above the inner corner, as
*Boomslang-TXC texel cache*, section *Floorplan*, asks. The request pins
follow them up the same face.

The supply pins are vertical M7 straps 0.544 um wide on a 10.8 um pitch. The
five of each net that lie over the notch end at its south face (y 179.308 um),
and the others run from y 1.071 to 237.609 um.

Each ring and scan output leaves the north edge at exactly the x of its input
on the south edge, so abutted copies connect without routing.

==================== ===================== ===== ============ ============
South input          North output          Layer x south (um) x north (um)
==================== ===================== ===== ============ ============
``ring_in_valid``    ``ring_out_valid``    M5    77.820       77.820
``ring_in_data[0]``  ``ring_out_data[0]``  M5    78.012       78.012
``ring_in_data[1]``  ``ring_out_data[1]``  M5    78.204       78.204
``ring_in_data[2]``  ``ring_out_data[2]``  M5    78.396       78.396
``ring_in_data[3]``  ``ring_out_data[3]``  M5    78.588       78.588
``ring_in_data[4]``  ``ring_out_data[4]``  M5    78.780       78.780
``ring_in_data[5]``  ``ring_out_data[5]``  M5    78.972       78.972
``ring_in_data[6]``  ``ring_out_data[6]``  M5    79.164       79.164
``ring_in_data[7]``  ``ring_out_data[7]``  M5    79.356       79.356
``ring_in_data[8]``  ``ring_out_data[8]``  M5    79.548       79.548
``ring_in_data[9]``  ``ring_out_data[9]``  M5    79.740       79.740
``ring_in_data[10]`` ``ring_out_data[10]`` M5    79.932       79.932
``ring_in_data[11]`` ``ring_out_data[11]`` M5    80.124       80.124
``ring_in_data[12]`` ``ring_out_data[12]`` M5    80.316       80.316
``ring_in_data[13]`` ``ring_out_data[13]`` M5    80.508       80.508
``ring_in_data[14]`` ``ring_out_data[14]`` M5    80.700       80.700
``ring_in_data[15]`` ``ring_out_data[15]`` M5    80.892       80.892
``scan_in[0]``       ``scan_out[0]``       M5    81.084       81.084
``scan_in[1]``       ``scan_out[1]``       M5    81.276       81.276
``scan_in[2]``       ``scan_out[2]``       M5    81.468       81.468
``scan_in[3]``       ``scan_out[3]``       M5    81.660       81.660
``scan_in[4]``       ``scan_out[4]``       M5    81.852       81.852
``scan_in[5]``       ``scan_out[5]``       M5    82.044       82.044
``scan_in[6]``       ``scan_out[6]``       M5    82.236       82.236
``scan_in[7]``       ``scan_out[7]``       M5    82.428       82.428
``scan_in[8]``       ``scan_out[8]``       M5    82.620       82.620
``scan_in[9]``       ``scan_out[9]``       M5    82.812       82.812
``scan_in[10]``      ``scan_out[10]``      M5    83.004       83.004
``scan_in[11]``      ``scan_out[11]``      M5    83.196       83.196
``scan_in[12]``      ``scan_out[12]``      M5    83.388       83.388
``scan_in[13]``      ``scan_out[13]``      M5    83.580       83.580
``scan_in[14]``      ``scan_out[14]``      M5    83.772       83.772
``scan_in[15]``      ``scan_out[15]``      M5    83.964       83.964
==================== ===================== ===== ============ ============

Clocks
------

========== ============================ ==================== ===========
Mode       ``clk``                      ``ring_clk``         ``scan_en``
========== ============================ ==================== ===========
func       800 ps                       5 ns, asynchronous   0
shift      10 ns from the tester        10 ns, in phase      1
========== ============================ ==================== ===========

``clk`` enters at the notch's east face and drives a separate tree inside the
block, and so does ``ring_clk`` for the ring node. The figures below are
sign-off's on run 24, with the extracted parasitics and the functional
constraints. The port register figure is the largest gap between the clock
arrival of a register at a port and sign-off's mean arrival.

========================================== ============ ============ ==========================
Figure (run 24, sign-off)                  ``clk``      ``ring_clk`` Bound
========================================== ============ ============ ==========================
Mean arrival, SS                           203.3 ps     73.1 ps      350 ps insertion
Mean arrival, TT and FF                    152.5 ps,    54.2 ps,     none
                                           125.1 ps     44.0 ps
Skew                                       32.8 ps      not reported 80 ps
Port register furthest from the mean, SS   17.4 ps      1.5 ps       40 ps and 250 ps
========================================== ============ ============ ==========================

The insertion and skew bounds are the specification's, and the port register
bounds are sign-off's. The worst clock slew of either tree is 39.9 ps at TT
(run 24), against sign-off's bound of 60 ps. The project's clock check
(``make check-clock``) on run 23's layout, at SS without derates, with 14,472
registers and latches and the 11 SRAM clock pins of ``clk`` as sinks, reads
the latest sink at 222.2 ps and the earliest at 189.0 ps.

On run 26's layout, run 27 reads the mean ``clk`` arrival at SS at 218.0 ps,
the skew at 22.7 ps and the port register furthest from the mean at 13.2 ps.
The project's clock check reads the latest sink at 238.1 ps and the skew at
27.2 ps. The run record gives no TT, FF or ``ring_clk`` figures for run 27.

Port budgets count from the mean register clock arrival. The constraints take
the reference of each port delay from ``at_mean_arrival``, which picks the
register whose clock arrival, midway between early and late, lies nearest the
mean of all registers. SRAMs and clock gates are left out of that mean. The
hand-off SDCs name the register they chose, and the mean arrival at each
corner, in a comment. A request input with a 320 ps budget must therefore
arrive within 320 ps of the edge at an average register of the block, which
at SS is about 523 ps after the edge at the ``clk`` pin (run 24, mean arrival
203.3 ps). For the budgets to hold, the core's tree must reach the ``clk`` pin
earlier than the registers of the units that exchange data with the block, by
the block's mean arrival.

The ten SRAMs have eleven clock pins, because the FIFO has a write and a read
clock. They leave the clock net while the tree is built. Each then gets a
separate driver just outside the halo of its macro, a copy of the nearest
ungated ``clk`` leaf buffer that shares its input, so that the pin sees about
the latency of the registers around it. These drivers are kept out of later
repairs.

Port budgets
------------

The budgets keep their release 1.x values in picoseconds (*Boomslang-TXC texel
cache*, section *Release 2.0: the 1.25 GHz grade*). The block's share of each
port path is therefore 109 ps shorter than at 909 ps. The table gives the share
of the cycle taken outside the block, as the constraints' maximum and minimum
port delays.

=============== ================================ ============== ======================= =======================
Interface       Ports                            Clock          Maximum                 Minimum
=============== ================================ ============== ======================= =======================
Request         ``req_*``                        ``clk``        320 ps                  0
Response        ``rsp_*``                        ``clk``        365 ps                  0
L2              ``l2_*``                         ``clk``        500 ps                  0
Ring            ``ring_in_*``, ``ring_out_*``    ``ring_clk``   2.5 ns                  0
Scan in         ``scan_in``                      as its chain   0.65 period (520 ps)    0.35 period (280 ps)
Scan out        ``scan_out``                     as its chain   0.35 period (280 ps)    -0.35 period (-280 ps)
Scan enable     ``scan_en``                      ``clk``        0.25 period (200 ps)    0
=============== ================================ ============== ======================= =======================

The values in parentheses are those of the ``clk`` chains in the functional
mode. The budgets assume that each input is driven by an x4 buffer and each
clock by an x8 buffer, and that each output sees 4 fF (about 15 um of wire and
one pin), or 8 fF on ``l2_req_*`` (about 40 um). ``rst_n`` and
``ring_rst_n`` are bounded from the pins to their synchronizers at 800 ps in
both modes and carry no hold check, so they may change at any time against
either clock.

L2 port as built
~~~~~~~~~~~~~~~~

The table gives the L2 port's slack on the signed-off layout, against the
specification's budget of 500 ps outside the block in both directions. The
minimum port delay of every group is 0, and the outputs drive 8 fF.

====================== ============== ==================== ==================== ==============================
Port group             Budget from    Setup slack, SS      Hold slack, FF       Source run
                       the
                       specification
====================== ============== ==================== ==================== ==============================
``l2_rsp_data[255:0]`` 500 ps, input  +1.4 ps              from the release run run 27 (setup), release run
                                                                                (hold)
``l2_rsp_valid``       500 ps, input  from the release run from the release run release run
``l2_req_credit``      500 ps, input  from the release run from the release run release run
``l2_req_valid``       500 ps, output from the release run from the release run release run
``l2_req_addr[34:0]``  500 ps, output from the release run from the release run release run
====================== ============== ==================== ==================== ==============================

The setup slack of ``l2_rsp_data`` is the block's worst at SS, on a bit into
the metadata line buffer that carries hold delay cells ahead of its port buffer
(see *Open items*). Every other L2 port therefore has at least +1.4 ps of
setup at SS, and every L2 port has at least the block's worst functional hold
slack at FF, +8.6 ps (run 27). On run 23's layout, run 24 read -1.5 ps of
setup at SS on ``l2_rsp_data[219]`` into a staging slot.

Timing models
-------------

================== ======== ====== =========== ===================================
Model              Corner   Supply Temperature Worst gap to block, run 26
================== ======== ====== =========== ===================================
``texel_cache_SS`` slow     0.63 V 100 C       -1.0 ps (``rsp_texel[64]`` hold)
``texel_cache_TT`` typical  0.70 V 25 C        -1.0 ps (``rsp_texel[64]`` hold)
``texel_cache_FF`` fast     0.77 V 0 C         +0.9 ps (``rsp_texel[64]`` setup)
================== ======== ====== =========== ===================================

``make check-views`` compares each port of each model with the routed block.
The model is timed in a wrapper with the same ports, the block with its SPEF,
both under the functional constraints with the clocks timed from their ports,
and each port's setup and hold slack must agree within 5 ps. On run 26's views
it compared 1,114 port checks at each corner, the worst 1.0 ps apart
(``rsp_texel[64]``); on run 23's the worst was -2.9 ps (``req_valid``). The
resets are bounded by a
maximum delay that ignores clock latency, which no Liberty arc can carry, so
they are not compared.

The models are written under the functional constraints' derates, 5% early and
late on cells and nets and 10% on the SRAMs. The setup and hold arcs of the
inputs include them, and a cell-delay derate leaves them unchanged. The
clock-to-output arcs do not include them, and agree with the block only when
the instance's cell delays are derated by 5% at the core level, as the
comparison does. The core must therefore derate the instance with
``set_timing_derate -cell_delay`` (0.95 early, 1.05 late) and leave its check
arcs alone, because a derate that also covered the checks would count the
block's derate twice on the inputs.

Scan
----

The 16 chains, their clocks and the lockup latch at the end of each are
described in *Boomslang-TXC texel cache*, section *Clocks, resets and modes*.
The shift runs with ``scan_en`` high and both clocks at 10 ns from the tester,
in phase, as the shift constraints set them. The lengths are those of the
committed scan order (run 26), and run 23's chains have the same lengths.

======================================= ============ ======== =============================
Chains                                  Clock        Flops    ``scan_out`` against
                                                              ``scan_in``
======================================= ============ ======== =============================
0, 2, 5, 7, 10, 12                      ``clk``      960 each true
1, 3, 4, 6, 8, 9, 11, 13, 14            ``clk``      961 each inverted
15                                      ``ring_clk`` 58       true
======================================= ============ ======== =============================

The chains hold 14,467 flops, every register that sign-off counted on run 24,
and no spare flop. Scan stitching links the flops by location after placement,
and once the clock tree is built each chain is put in order along it, so that
neighbours share a clock leaf wherever they can. The order is committed as
``handoff/texel_cache_scan_chains.txt``, one flop a line with its chain, its
position (1 is next to ``scan_in``), its clock and its instance name in the
hand-off netlist, brackets escaped with a backslash. The project's scan check
shifted every chain of run 23's layout and passed.

The ASAP7 scan flop (SDFH) has only an inverted output, and each flop's scan
input takes the previous flop's QN. A bit shifted in is therefore inverted
k - 1 times when it is loaded into position k, and a bit captured at position k
of a chain of n flops leaves at ``scan_out`` inverted n - k + 1 times. The
input buffer, the lockup latch and the output buffer do not invert. A chain of
odd length thus returns the complement of what entered it.

Power
-----

The grid of the core must meet each ``VDD`` and ``VSS`` strap on M7 (see
*Pins*).

================================== ======================== ===================== ========
Figure                             Run 24                   Run 27                Bound
================================== ======================== ===================== ========
Power at TT on the workload run    104.9 mW                 104.7 mW              110 mW
Static drop, worst rail            1.82% (``VSS``, 12.7 mV) 1.82%                 2%
Static drop, ``VDD``               1.51% (10.6 mV)          not in the run record 2%
Left of the 2% for the core's grid 0.18%                    0.18%                 none
================================== ======================== ===================== ========

Both bounds are the specification's, and the drops are static, with ideal
supplies at the M7 pins. On run 23's layout the worst drop of each rail lies at
the FIFO macro. The drop analysis takes the SRAM powers as 4.6 mW per bank, 6.9 mW
for the metadata macro and 3.5 mW for the FIFO, release 1.x's figures scaled
by 1.25 / 1.1. The drop is therefore an estimate.

Latency and throughput
----------------------

Latencies are counted in ``clk`` cycles and defined in *Boomslang-TXC
interface*, section *Performance and figures*. A hit is counted from the
accepting edge to the edge that loads ``rsp_valid``, and a decode from the
edge that samples a compressed tile's last sector to its last bank write. The
limits are the specification's, and the design's own figures are given in
*Boomslang-TXC texel cache*, sections *Hit path* and *Release 2.0: the
1.25 GHz grade*. The measured figures are the testbench's in run 27.

===================== ======================= ====================================== ================
Figure                Limit                   Release 2.0 design                     Run 27
===================== ======================= ====================================== ================
Hit latency           14 cycles               12 cycles                              12
Decode latency        7 cycles + 1 per beat   5 cycles + 1 per beat, 13 with 8 beats 13 (5 + 8 beats)
Decode beats per tile not bounded             8 (64 / ``DECODE_TEXELS``)             8
Hit throughput        4,000 texels per kcycle one footprint per clock                4,000
Rebind throughput     3,950 texels per kcycle 3,968 texels per kcycle                3,968
===================== ======================= ====================================== ================

Release 2.0 adds two stages to the hit path (the pitch multiply over two edges
and the FIFO read register), so a hit answers in 12 cycles where release 1.x
answered in 10. The decode path keeps its timing. The decoder takes a tile in
8 beats of 8 texels, because ``DECODE_TEXELS`` is 8.

Ring and memory
---------------

Release 2.0 carries release 1.1's invalidation by surface (*Boomslang-TXC texel
cache*, section *Release 1.1: invalidation by surface*), and release 1.1's
contract at the ring applies. A ring write to BASE, META or CLEAR drops only
the tiles that its own surface allocated, and every metadata sector. A write to
SIZE or PITCH drops nothing. Memory rewritten under a tile (its sectors or its
metadata) must therefore be followed, before the tile is read again, by a write
to BASE, META or CLEAR (the same value will do) of every surface that has read
the tile since the last invalidate, or by an invalidate packet. That includes
surfaces that have since been narrowed, moved or retired. Surfaces over the
same tiles must change their descriptors together. A driver that does not track
which surfaces read a tile sends an invalidate. *Boomslang-TXC interface*,
section *Ring and registers*, gives the outcome at the ports.

Resets
------

The reset widths, the outcome of each reset and the first accepting edge are
given in *Boomslang-TXC interface*, section *Resets*, and the reason for the
synchronizers in *Boomslang-TXC texel cache*, section *Clocks, resets and
modes*. Both resets are asynchronous at the pins and synchronized inside, so
the core adds no synchronizer. Neither section sets an order between the
release of ``rst_n`` and that of ``ring_rst_n``.

The L2 far end of each copy must be reset by that copy's ``rst_n`` and leave
reset no later than the cache's first accepting edge, as *Boomslang-TXC
interface*, section *Resets*, and *Boomslang-TXC texel cache*, section *L2
port*, require.

Spare cells
-----------

The block carries 570 spare cells for metal-only ECOs, 0.94% of run 26's
placed cells, against the specification's share of about 1% (*Boomslang-TXC
texel cache*, section *Floorplan*). They stand in 38 clusters of 15, one at
each point of a grid of about 30 um over the standard-cell rows. Each cluster
is packed into a strip 4 um wide over the rows next to its point. A point in
a macro's halo or in the notch moves up to half a pitch to free rows, and is
dropped where no free row lies that close. Every cluster holds the same mix:

========== ======== ======================== =========== ======
Kind       Name tag Master                   Per cluster Run 26
========== ======== ======================== =========== ======
Inverter   inv      ``INVx1_ASAP7_75t_R``    5           190
AOI221     aoi      ``AOI221x1_ASAP7_75t_R`` 3           114
Buffer     buf      ``BUFx3_ASAP7_75t_R``    1           38
OAI22      oai      ``OAI22x1_ASAP7_75t_R``  1           38
NAND2      nand2    ``NAND2x1_ASAP7_75t_R``  1           38
NOR2       nor2     ``NOR2x1_ASAP7_75t_R``   1           38
XOR2       xor2     ``XOR2x1_ASAP7_75t_R``   1           38
MUX2       mux2     ``AO22x1_ASAP7_75t_R``   1           38
Scan flop  sdf      ``SDFHx1_ASAP7_75t_R``   1           38
========== ======== ======================== =========== ======

The mix follows the cells that release 1.1's ECO added, with at least one of
each kind. The kit has no MUX2, so an AO22 stands in for it, with an inverter
of the same cluster on the select. On run 26, ``make check-spares`` found
every kind within 24.4 um of every site, against its bound of 27.5 um.

Finding a spare
~~~~~~~~~~~~~~~

An ECO finds the spares in the committed list,
``handoff/texel_cache_spares.txt``. It holds one spare a line with its
instance name, its master and its lower left corner in um, after two comment
lines that begin with ``#``. ``make spare-list`` writes it from the routed DEF
of the ECO stage, and ``make handoff`` calls it for the hand-off. The
committed list is run 26's. The hand-off netlist includes the spares.

Spares are named ``spare_<cluster>_<kind>_<n>``, with the cluster numbered 0
to 37, the kind as in the name tag column above and n counting from 0 within
the cluster (``spare_10_aoi_2``, for example). A cell is therefore chosen by
kind from the cluster nearest the logic it will join.

Tie-offs and protection
~~~~~~~~~~~~~~~~~~~~~~~

===================== ======================================================
Item                  State in the layout
===================== ======================================================
Inputs                tied low through a ``TIELOx1_ASAP7_75t_R`` of their
                      own, named ``tie_<spare>``, on the net ``<spare>_low``
Outputs               open
Gates                 ``dont_touch``, so repair leaves them alone
Tie cells and nets    ``dont_touch``
Scan flops            clocked by ``clk``, and their data, scan input and scan
                      enable tied low; free of ``dont_touch`` and in no scan
                      chain
===================== ======================================================

Each spare has a tie cell of its own, so an ECO that rewires one spare leaves
every other spare tied. The ``dont_touch`` marks are set in the layout
database. The spare flops are left without them because a flop under
``dont_touch`` stops the tree builder, which took the spare flops as sinks of
the ``clk`` tree.

Open items
----------

Run 28 gave release 2.0's layout SIGNOFF PASS with the pending list empty, and
the release bars have not been run. The items below are open.

- Setup at SS has +1.4 ps of margin (runs 27 and 28), on L2 data bits into the
  metadata line buffer and the staging slots. Each carries hold delay cells
  that hold at FF asks for, and routing and sign-off moved these paths by
  several picoseconds between runs.
- On runs 25 and 26 the flow's timing reads the fifteen scan lockup ports at
  -1.9 to -3.4 ps, where sign-off reads them met (+23.1 ps at SS on run 24),
  because the two take different reference registers.
- Design review finding G6 is open. The response register and its skid stand
  in the bank channel, not by the response pins. If closure cannot move them,
  the fallback is a third hit stage, which would make the hit latency 13
  cycles.
- Mutants 9, 96 and 109 of sign-off's draw survive, and ``make proofs`` proves
  each invisible at its unit's ports. The proof of 96 (the pitch multiply's
  valid without its reset) assumes the tag stage's stall low after each reset
  edge, which is argued from the tag array's RTL and not proved.

The following limits of releases 1.0 and 1.1 still hold for release 2.0.

============================================== ==========================================================
Item                                           Effect
============================================== ==========================================================
SRAM views are typical only                    Timing, power and IR drop that touch the SRAMs are
                                               estimates. The constraints carry a 10% derate on them
                                               until the memory compiler's views replace them.
SRAMs are empty cells in the GDS               The memory compiler's layouts must be merged in, and
                                               sign-off LVS took the SRAMs as black boxes by their LEF
                                               pins.
LEF is a rectangle                             The notch is the integrator's to keep clear (see
                                               *Outline*).
``scan_out`` in functional mode                It follows chain-end registers without reset, so it can
                                               be unknown after reset. The next copy's ``scan_in``
                                               reaches only scan inputs.
Ring contract                                  The testbench follows it through a rewrite with CLEAR
                                               writes only, not with BASE, META or an invalidate.
Compressed misses serialize                    A compressed tile's last sector waits for every earlier
                                               fill's last write, about one L2 round trip plus decode
                                               per compressed miss. No target measures the cost.
DRC sampled                                    Sign-off DRC on run 24 read 72 of the die's 360
                                               windows, and the 35,786 markers that lie in 13 rules
                                               that stock blocks break too were not judged.
============================================== ==========================================================

Changes from release 1.1
------------------------

Release 1.0 is commit f37a5bf and release 1.1 is commit 39e3208. Both ran at
1.1 GHz and were signed off, and *Release history* describes them. Release
1.0's views are in ``handoff/`` of its commit and release 1.1's in
``handoff_1_1/`` of its commit. Release 2.0 has release 1.1's function and
differs from it as follows.

============================== ================================== ======================================
Item                           Release 1.1                        Release 2.0
============================== ================================== ======================================
``clk`` period                 909 ps (1.1 GHz)                   800 ps (1.25 GHz)
Hit latency                    10 cycles                          12 cycles, against the same limit of
                                                                  14
Decode latency                 5 cycles + 1 per beat, 13 with 8   unchanged
                               beats
Port budgets, other ports      request 320, response 365, L2 500  unchanged in ps, so the block keeps
                               and ring 2,500 ps                  109 ps less of each port path
``scan_in`` maximum, minimum   0.65 and 0.35 of the period        the same fractions, 520 and 280 ps
``scan_out`` maximum, minimum  0.35 and -0.35 of the period       the same fractions, 280 and -280 ps
``scan_en`` maximum            0.25 of the period                 the same fraction, 200 ps
``rst_n``, ``ring_rst_n``      one ``clk`` period to the          800 ps to the synchronizers
                               synchronizers
Bounding box                   145.80 x 233.28 um                 149.04 x 238.68 um
Notch                          48.60 x 58.32 um                   49.68 x 59.40 um
Inner corner of the L          (48.60, 174.96)                    (49.68, 179.28)
Pin places                     run 13's layout                    run 26's layout (see *Pins*)
``clk`` scan chains            930 or 931 flops (run 15)          960 or 961 flops (runs 23 and 26)
Spare cells                    none                               570 in 38 clusters, with the spare
                                                                  list among the views
Power at TT, workload          90.2 mW (run 15)                   104.7 mW (run 27), against the
                                                                  specification's 110 mW
============================== ================================== ======================================

Release 2.0 keeps the ports, the edge or face of every pin and the pin order
along each, the L shape of 1.6 by 1 with the notch at the northwest, the
macros, the layers (signal pins on M4 and M5, supply straps on M7), the
``ring_clk`` period, the two modes with the 10 ns shift, the 16 chains and
their lockup latches, the resets and their synchronizers, the contract at the
ring and the way the Liberty models are derated at the core.

A release 2.0 copy does not replace a release 1.x copy without changes to the
core's floorplan and constraints, because the functional scan budgets scale
with the period and the pin places move with the outline.
