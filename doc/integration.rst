Boomslang-TXC integration
=========================

``texel_cache`` is delivered to the shader core as a flat ASAP7 hard macro,
and the GPU holds 96 copies. Copies are stacked north to south and abut, so
that the ring and the scan chains pass straight from the north pins of one copy
into the south pins of the next. This document describes release 2.0.1,
which is release 1.1's function with ``clk`` at 800 ps (1.25 GHz), laid out
from release 2.0's RTL with the core reset mended at the request port. The
ports, the handshakes and the behaviour in and after reset are specified in
*Boomslang-TXC interface*, and the floorplan and the clocking in
*Boomslang-TXC texel cache*. Neither is repeated here. Release 2.1.1 is the
same layout with ring operation 3 added by a metal-only ECO. Section *Release
2.1.1* gives its views and what differs, and the rest holds for both
releases. *Changes from release 2.0* lists what differs from release 2.0 and
2.1.

Release 2.0.1's layout is run 44, built by the committed flow from the RTL of
commit b356b4e, and its hand-off views are committed at commit 4b41f50. Every
figure below names its run:

- Run 44 is the layout itself. Pin places, the outline's corners and the
  figures of the project's checks are taken from it.
- Run 45 is the whole sign-off run of both releases, which recorded their
  figures. It gives the sign-off timing, clock figures, IR drop and power
  below, and DRC and LVS.
- Run 46 is the release run: both layouts rebuilt from a clean checkout and
  signed off under the release bars.

The runs are recorded in *Runs*, section *Core reset at the request port*
(runs 44 to 46), and release 2.0's in *Release 2.0: the 800 ps trial and the
first full pass* and *Release 2.0: closure and release*.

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
Spare list   ``texel_cache_spares.txt``  every free spare cell with its name, master ``make spare-list`` from the routed DEF of
                                         and lower left corner in um                 the ECO stage
============ =========================== =========================================== ============================================

``make check-views`` compares the Liberty models with the routed block (see
*Timing models*). ``make check-handoff`` reads each hand-off SDC in a separate
session with only the hand-off netlist, its SPEF and the kit's views, and
fails on any error or warning.

The views in ``handoff/`` are run 44's, the layout that the committed flow
builds. ``make check-views``, ``make check-handoff`` and ``make check-spares``
pass on them (run 44). The committed files have these SHA-256 sums:

=============================== ====================================================================
File                            SHA-256
=============================== ====================================================================
``texel_cache.lef``             ``7d971a9a8f7b65d6752e7d3e0fa19cab61e58abc173519713d27e1217fa7b941``
``texel_cache_SS.lib``          ``df4df59ca85712a25e874e18bb69dbc37b35007423bdf20e5884a28c355f721d``
``texel_cache_TT.lib``          ``717f52cb6614e9365963dc1b943dcb5d145338809ef268bbf0dd405577df7cf0``
``texel_cache_FF.lib``          ``ce47048694e6d23776149aa2e14baa6198b372209ee9b48e442ee6cd6d65372a``
``texel_cache_func.sdc``        ``e6789a18171de833d7828d0cb7cbd8d58294454ed1c4e9d4f8ee7aa1069d2dfc``
``texel_cache_shift.sdc``       ``ef737e662a291f6e336f68e34ca9fcac459fdd4f9bb3fd1a37cdd6c78f91708e``
``texel_cache_scan_chains.txt`` ``c3efe8d05b70b9264112e8ef1fa0cd77644ef0c8b4465dacbee228f3c5d2abd1``
``texel_cache_spares.txt``      ``6b4184f04b5d73d7be3a65f0b766848270978bbdb5e8ee8f5362658a1a86ddfb``
=============================== ====================================================================

Outline
-------

The outline is an L. The DEF's die area is the bounding box, and the notch at
the northwest corner is made of a placement blockage and of routing
obstructions on M1 to M7. No row enters the notch. The corners below are
those of run 44's DEF.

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
the block's wiring along the south face, at most 0.06 um above it, in the
committed LEF of run 44. The notch's south and east faces carry the request
pins, and its east face the clock, reset and scan enable pins (see *Pins*).

A tool that reads only the LEF takes the whole box as the macro's. The core
must keep other cells and wires out of the notch apart from the address
unit, and the address unit's place in the notch must be given to the core's
placer explicitly.

The GDS carries the L as one polygon on the kit's ``BOUNDARY`` layer (100/0)
in the top cell, with its corners at (0, 0), (0, 179.28), (49.68, 179.28),
(49.68, 238.68), (149.04, 238.68) and (149.04, 0), as the stream of run 44
reports it.

Pins
----

The two tables below were generated from run 44's routed DEF by
``scripts/pin_table.py``, which takes the DEF as its only argument, and
release 2.0's (run 35) gives the same tables. Positions are the pin centres along the edge,
x on the south and north edges and on the notch's south face, y on the
others. Each pin stands 0.072 um inside its face, the layer's spacing to wide
metal, so a wire from outside enters the outline by that much.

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
block, and so does ``ring_clk`` for the ring node. Sign-off times the trees
with the extracted parasitics and the functional constraints. The project's
clock check (``make check-clock``) times ``clk`` alone at SS without derates,
with 14,473 registers and latches and the 11 SRAM clock pins as sinks.

================================ ========== ============================= ================
Figure of ``clk``                Value      Made by                       Bound
================================ ========== ============================= ================
Mean arrival, SS                 197.0 ps   sign-off, run 45              350 ps insertion
Skew                             20.9 ps    sign-off, run 45              80 ps
Latest sink, SS                  215.9 ps   ``make check-clock``, run 44  350 ps
Latest less earliest sink, SS    26.1 ps    ``make check-clock``, run 44  80 ps
================================ ========== ============================= ================

The insertion and skew bounds are the specification's. Sign-off also holds
the clock slew to 60 ps and the clock arrival of every register at a port to
within 40 ps of the mean arrival for ``clk`` and 250 ps for ``ring_clk``.
These bounds are sign-off's.

Port budgets count from the mean register clock arrival. The constraints take
the reference of each port delay from ``at_mean_arrival``, which picks the
register whose clock arrival, midway between early and late, lies nearest the
mean of all registers. SRAMs and clock gates are left out of that mean.
Sign-off times one corner at a time and so takes the register nearest the
mean at each corner, and the flow counts setup budgets from the slow corner's
register and hold budgets from the fast corner's to match it. The hand-off
SDCs name one register for all three corners, and the mean arrival at each
corner, in a comment:

============== ======== ======== ========
Clock (run 44) SS       TT       FF
============== ======== ======== ========
``clk``        195.4 ps 144.7 ps 117.6 ps
``ring_clk``   65.6 ps  49.0 ps  40.2 ps
============== ======== ======== ========

A request input with a 320 ps budget must therefore arrive within 320 ps of
the edge at an average register of the block, which at SS is about 515 ps
after the edge at the ``clk`` pin. For the budgets to hold, the core's tree
must reach the ``clk`` pin earlier than the registers of the units that
exchange data with the block, by the block's mean arrival.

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

Timing as built
---------------

Run 45 timed run 44's layout one corner a session, on sign-off's own
extraction. The table gives the worst slack of the functional mode at each
corner.

====== ========== ========================================= ========= ==========================================
Corner Setup,     Worst setup path                          Hold,     Worst hold path
       func                                                 func
====== ========== ========================================= ========= ==========================================
SS     +23.6 ps   address generator's pitch product to the  +3.6 ps   ``l2_rsp_data[39]`` to staging slot 3
                  bottom row index
TT     +42.6 ps   scan lockup latch 10 to ``scan_out[10]``  +7.4 ps   ``l2_rsp_data[39]`` to staging slot 3
FF     +51.1 ps   scan lockup latch 10 to ``scan_out[10]``  +3.5 ps   texel banks' write data to the write
                                                                      data of bank 2
====== ========== ========================================= ========= ==========================================

In the shift mode, setup at SS has +215.1 ps, and hold has the functional
mode's slack at each corner.

L2 port
~~~~~~~

The table gives the L2 port's slack in run 45, against the specification's
budget of 500 ps outside the block in both directions. The minimum port delay
of every group is 0, and the outputs drive 8 fF.

====================== ============== =============== ==============
Port group             Budget         Setup slack, SS Hold slack, FF
====================== ============== =============== ==============
``l2_rsp_data[255:0]`` 500 ps, input  +26.3 ps        +4.4 ps
``l2_rsp_valid``       500 ps, input  +36.4 ps        +15.8 ps
``l2_req_credit``      500 ps, input  +67.8 ps        +14.7 ps
``l2_req_valid``       500 ps, output +95.2 ps        +66.1 ps
``l2_req_addr[34:0]``  500 ps, output +77.4 ps        +50.2 ps
====================== ============== =============== ==============

``l2_rsp_data`` has the least setup of the L2 inputs, and holds the aim of
+15 ps at SS. Each L2 response input has an x4 port buffer, and its hold delay
cells stand on the input's net ahead of its fan-out. In run 44 the 257 L2
response inputs have 448 hold buffers behind them.

Response port
~~~~~~~~~~~~~

The response register, its valid bit, the skid count, the taken flag and the
response clock gate stand in a strip 6 um wide along the west edge, over the
span of the response pins. The skid entries stay in the bank channel with the
response crossbar, whose path into the response register has a whole cycle.
The slack in run 45 is as follows.

======= =========================================== =============== ==============
Ports   Names                                       Setup slack, SS Hold slack, FF
======= =========================================== =============== ==============
Outputs ``rsp_texel``, ``rsp_tag``, ``rsp_valid``   +159.8 ps       +43.1 ps
Input   ``rsp_ready``                               +42.3 ps        +6.4 ps
======= =========================================== =============== ==============

Timing models
-------------

================== ======== ====== =========== ========================================
Model              Corner   Supply Temperature Worst gap to block, run 44
================== ======== ====== =========== ========================================
``texel_cache_SS`` slow     0.63 V 100 C       -3.4 ps (``req_valid`` setup)
``texel_cache_TT`` typical  0.70 V 25 C        -2.1 ps (``req_valid`` setup)
``texel_cache_FF`` fast     0.77 V 0 C         -1.8 ps (``req_valid`` setup)
================== ======== ====== =========== ========================================

``make check-views`` compares each port of each model with the routed block.
The model is timed in a wrapper with the same ports, the block with its SPEF,
both under the functional constraints with the clocks timed from their ports,
and each port's setup and hold slack must agree within 5 ps. On run 44's views
it compared 1,114 port checks at each corner, the worst 3.4 ps apart
(``req_valid`` setup at SS). The resets are bounded by a maximum delay
that ignores clock latency, which no Liberty arc can carry, so they are not
compared.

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
committed scan order (run 44).

======================================= ============ ======== =============================
Chains                                  Clock        Flops    ``scan_out`` against
                                                              ``scan_in``
======================================= ============ ======== =============================
0, 3, 6, 9, 12                          ``clk``      960 each true
1, 2, 4, 5, 7, 8, 10, 11, 13, 14        ``clk``      961 each inverted
15                                      ``ring_clk`` 58       true
======================================= ============ ======== =============================

The chains hold 14,468 flops and no spare flop. Scan stitching links the flops by location after placement,
and once the clock tree is built each chain is put in order along it, so that
neighbours share a clock leaf wherever they can. The order is committed as
``handoff/texel_cache_scan_chains.txt``, one flop a line with its chain, its
position (1 is next to ``scan_in``), its clock and its instance name in the
hand-off netlist, brackets escaped with a backslash. The project's scan check
shifted every chain of run 44's layout and passed.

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

=============================== ========== ======
Figure                          Run 45     Bound
=============================== ========== ======
Power at TT on the workload run 104.6 mW   110 mW
Static drop, worst rail         1.82%      2%
=============================== ========== ======

Both bounds are the specification's. The drops are static, with ideal
supplies at the M7 pins, so the core's grid may add only what the block's drop
leaves of the 2%. The drop analysis takes the SRAM powers as 4.6 mW per bank,
6.9 mW for the metadata macro and 3.5 mW for the FIFO, release 1.x's figures
scaled by 1.25 / 1.1. The drop is therefore an estimate.

Latency and throughput
----------------------

Latencies are counted in ``clk`` cycles and defined in *Boomslang-TXC
interface*, section *Performance and figures*. A hit is counted from the
accepting edge to the edge that loads ``rsp_valid``, and a decode from the
edge that samples a compressed tile's last sector to its last bank write. The
limits are the specification's, and the design's own figures are given in
*Boomslang-TXC texel cache*, sections *Hit path* and *Release 2.0: the
1.25 GHz grade*. The measured figures are the testbench's in run 45, on the
RTL that run 44 was built from.

===================== ======================= ====================================== ================
Figure                Limit                   Release 2.0.1 design                   Run 45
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

Release 2.0.1 carries release 1.1's invalidation by surface (*Boomslang-TXC texel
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

The block carries 570 spare cells for metal-only ECOs, 0.96% of run 44's
59,109 placed cells in the flow's count, against the specification's share of
about 1% (*Boomslang-TXC texel cache*, section *Floorplan*). They stand in 38
clusters of 15, one at each point of a grid of about 30 um over the
standard-cell rows. Each cluster
is packed into a strip 4 um wide over the rows next to its point. A point in
a macro's halo or in the notch moves up to half a pitch to free rows, and is
dropped where no free row lies that close. Every cluster holds the same mix:

========== ======== ======================== =========== ======
Kind       Name tag Master                   Per cluster Run 44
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
of the same cluster on the select. On run 44, ``make check-spares`` found
every kind within 23.7 um of every site, against its bound of 27.5 um.

Finding a spare
~~~~~~~~~~~~~~~

An ECO finds the spares in the committed list,
``handoff/texel_cache_spares.txt``. It holds one spare a line with its
instance name, its master and its lower left corner in um, after two comment
lines that begin with ``#``. ``make spare-list`` writes it from the routed DEF
of the ECO stage, and ``make handoff`` calls it for the hand-off. The
committed list is run 44's. It names the same cells with the same masters as
release 2.0's (run 35), and moves 442 of them by at most 2.8 um within their
clusters. The
hand-off netlist includes the spares.

Spares are named ``spare_<cluster>_<kind>_<n>``, with the cluster numbered 0
to 37, the kind as in the name tag column above and n counting from 0 within
the cluster (``spare_10_aoi_2``, for example). A cell is therefore chosen by
kind from the cluster nearest the logic it will join.

Used spares
~~~~~~~~~~~

A spare is free while each of its signal inputs is on a supply net or on a net
whose only driver is a tie cell, and no output drives a net. The clock pin of a
spare flop is not counted, because it stays on ``clk``. A spare that an ECO
reconnects keeps its name and is known as used by its pins alone, so ``make
spare-list`` leaves it out of the list. On release 2.0.1's layout every spare
is free, and the list written from it equals the committed one byte for byte.

``make check-spares`` applies release 2.0's rules unless ``SPARE_RELEASE=2.1``
is given for a layout after the metal-only ECO. The two settings differ as
follows:

=============== ==================================== ==========================================
Item            Default (release 2.0.1)              ``SPARE_RELEASE=2.1``
=============== ==================================== ==========================================
Count, kinds    every ``spare_*`` cell               every ``spare_*`` cell, used or free
Used, left      not reported                         each used spare with the nets on its pins,
                                                     and the spares left by kind
Inputs, outputs every spare tied and open            free spares tied and open, and no spare
                                                     input left without a net
List            not compared                         ``SPARE_LIST`` (the committed list unless
                                                     given) names exactly the free spares
Spread          each kind within the bound           each kind's worst distance to a site over
                                                     the free spares, reported, and failing only
                                                     for a kind with none left
=============== ==================================== ==========================================

Both settings pass on release 2.0.1's layout, with no spare used.
``make check-spares-catches`` runs the release 2.1 setting on a small layout
with one used NAND2 and a list that still names it and leaves out a free XOR2,
and fails unless the check reports both.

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

Run 46, the release run on run 44's layout, gave SIGNOFF PASS under the
release bars. The items below are open.

- The flow's own timing reads every output port 21 ps or more worse than
  sign-off does. The router's timer counts an output budget from the
  reference register's early clock arrival plus the common path credit, and
  sign-off's timer from its late arrival (*Release 2.0: closure and release*,
  section *Flow timing against sign-off*). On run 44's layout the flow reads
  the fifteen scan lockup ports at +6.5 to +9.4 ps, where run 45 reads them at
  +29.0 to +31.9 ps. No output port fails in run 45.
- Mutants 9, 96 and 109 of sign-off's draw survive, and ``make proofs`` proves
  each invisible at its unit's ports. The proof of 96 (the pitch multiply's
  valid without its reset) assumes the tag stage's stall low after each reset
  edge, and ``make proofs-tag-stall`` proves that assumption.
- The SRAM views are typical only, so timing, power and IR drop that touch the
  SRAMs are estimates. The constraints carry a 10% derate on the SRAMs until
  the memory compiler's views replace them.

The following limits of releases 1.0 and 1.1 still hold for release 2.0.1.

============================================== ==========================================================
Item                                           Effect
============================================== ==========================================================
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
DRC sampled                                    Sign-off DRC reads a sample of the die's windows and
                                               does not judge markers in rules that stock blocks break
                                               too. On run 45 it read 72 of 360 windows and left
                                               37,367 such markers in 12 rules unjudged.
============================================== ==========================================================

Changes from release 1.1
------------------------

Release 1.0 is commit f37a5bf and release 1.1 is commit 39e3208. Both ran at
1.1 GHz and were signed off, and *Release history* describes them. Release
1.0's views are in ``handoff/`` of its commit and release 1.1's in
``handoff_1_1/`` of its commit. Release 2.0.1 has release 1.1's function and
differs from it as follows.

============================== ================================== ======================================
Item                           Release 1.1                        Release 2.0.1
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
Pin places                     run 13's layout                    run 44's layout, as release 2.0's
                                                                  (see *Pins*)
``clk`` scan chains            930 or 931 flops (run 15)          960 or 961 flops (run 44)
Spare cells                    none                               570 in 38 clusters, with the spare
                                                                  list among the views
Power at TT, workload          90.2 mW (run 15)                   104.6 mW (run 45), against the
                                                                  specification's 110 mW
============================== ================================== ======================================

Release 2.0.1 keeps the ports, the edge or face of every pin and the pin order
along each, the L shape of 1.6 by 1 with the notch at the northwest, the
macros, the layers (signal pins on M4 and M5, supply straps on M7), the
``ring_clk`` period, the two modes with the 10 ns shift, the 16 chains and
their lockup latches, the resets and their synchronizers, the contract at the
ring and the way the Liberty models are derated at the core.

A release 2.0.1 copy does not replace a release 1.x copy without changes to the
core's floorplan and constraints, because the functional scan budgets scale
with the period and the pin places move with the outline.

Changes from release 2.0
------------------------

Release 2.0 is commit ba8cbbb and release 2.1 commit 7e28c66. Both take a
request at the third ``clk`` edge that samples ``rst_n`` low, the edge at
which the core's registers load their reset values, and never answer it.
Releases 2.0.1 and 2.1.1 hold ``req_ready`` low at that edge, which is the one
change at the ports (*Boomslang-TXC interface*, section *Resets*). The request
port takes ``rst_n`` through a synchronizer of its own, so the block has one
more flop, and release 2.0.1 is a new layout of the mended RTL by the same
flow (run 44). Its ports, pins, pin order, outline, macro places, layers,
budgets, chains and clock trees are made as release 2.0's, and the pin tables
are equal. Placement, routing, the scan order and the spares' places within
their clusters are new, so the GDS, the LEF's obstructions, the Liberty
models' values, the scan order and the spare list differ from release 2.0's,
and so do the constraints' reference registers. Release 2.1.1 is release 2.1's
patch made again on release 2.0.1's layout (see *Release 2.1.1*).

================================================= ================== ==================
Figure                                            Release 2.0        Release 2.0.1
                                                  (runs 35, 36, 38)  (runs 44, 45)
================================================= ================== ==================
Setup at SS, worst                                +18.4 ps           +23.6 ps
Setup at SS, worst L2 input                       +18.4 ps           +26.3 ps
Setup at SS, response outputs                     +168.0 ps          +159.8 ps
Setup at SS, ``rsp_ready``                        +63.7 ps           +42.3 ps
Hold at FF, worst                                 +3.6 ps            +3.5 ps
Hold buffers, all / behind the 257 L2 inputs      1,276 / 314        1,264 / 448
Placed cells, census                              60,136             59,743
Power at TT                                       104.6 mW           104.6 mW
Static drop, worst rail                           1.82%              1.82%
Clock mean arrival / skew at SS, sign-off         199.8 / 24.8 ps    197.0 / 20.9 ps
================================================= ================== ==================

Release 2.1.1
-------------

Release 2.1.1 is release 2.0.1 with ring operation 3, *invalidate surface*,
made as a metal-only ECO on run 44's routed layout (*Boomslang-TXC texel
cache*, section *Release 2.1: invalidation of one surface*). Every cell, its
master and its place are run 44's, fill and spares included, so the base
layers of both releases are the same masks. Ports, pins, outline, clock tree,
scan chains and budgets are unchanged, and so is every outcome at the ports
except those of operation 3.

Sending operation 3
~~~~~~~~~~~~~~~~~~~

The core's owner sends operation 3 on the ring as it sends a write, one packet
at a time: word 0 holds 3 in bits 15:12 and the surface in bits 11:8, and the
register number and both data words are ignored (zero is the usual value). A
release 2.1.1 copy takes the four-phase handshake, drains like a write, drops
every line that the surface owns and every metadata entry, and forwards the
packet unchanged. A copy of release 2.0.1 or earlier takes operation 3 for a
no-op and forwards it at once, so the packet comes back from a chain of such
copies without effect. Software that has to drop a surface's lines on every
copy sends operation 3 only where every copy is release 2.1 or 2.1.1, and
writes BASE, META or CLEAR with their current values otherwise
(*Boomslang-TXC interface*, section *Ring and registers*).

Views of release 2.1.1
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-2.1`` writes release 2.1.1's views into ``build/handoff-2.1/``,
and ``make handoff-commit-2.1`` copies the committed ones into
``handoff_2_1/``, beside release 2.0.1's in ``handoff/``. Sign-off's
configuration of release 2.1.1 (``signoff/texel_cache_2_1.toml``) proves them
equal to the rebuilt ones. The scan order is release 2.0.1's file byte for
byte. The LEF differs only in obstructions on the metal around spare cluster
27, where the patch is routed, and the Liberty models in the arcs' values. The
constraints name another ``ring_clk`` reference register, because the patch's
wires on the ring node's nets move that clock's mean arrival by 0.1 ps.

=============================== ====================================================================
File                            SHA-256
=============================== ====================================================================
``texel_cache.lef``             ``e5a7873da8235c64020f2c1542fe2896967e7a675ff97d3e384cd66f71d20b8e``
``texel_cache_SS.lib``          ``077d25a8567318d65f9b9fc756cd62c841a4bac6ade8876fd7f4114926e9967b``
``texel_cache_TT.lib``          ``05053a4610170cc7d77369640e386a0495c7716af1e2dc8c63439aa328725658``
``texel_cache_FF.lib``          ``4eaa11836fa9b69c564823e1c67227ed5448b3c4b978923b031086a729086ca3``
``texel_cache_func.sdc``        ``852413f660cba320f36d5676a2935f100d74c190678fbf7dcad15162e5f50392``
``texel_cache_shift.sdc``       ``b981941b15c2e5afe976e721d684bd1efa1fe422f850bd67b4407a467d9e5483``
``texel_cache_scan_chains.txt`` ``a883e822b47f22022a98407c311f6b47684e87bdb0aca3ae071e5a9f3d4ae287``
``texel_cache_spares.txt``      ``37643aa2b0309d3d3bdc2012df97cef4f329932f206347df5c44ce6b436d5609``
=============================== ====================================================================

Spares after release 2.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch uses five spares of cluster 27: ``spare_27_aoi_0``,
``spare_27_aoi_2``, ``spare_27_oai_0``, ``spare_27_nand2_0`` and
``spare_27_mux2_0``. They keep their names, and the spare list of release
2.1.1 leaves them out because their pins are connected. 565 spares are left.
With cluster 27's only OAI22, NAND2 and MUX2 used, those kinds are farther
from the sites around it, and no longer within release 2.0.1's bound of 27.5
um there. ``make check-spares SPARE_RELEASE=2.1`` on release 2.1.1's layout,
and the default setting on release 2.0.1's (both run 44's build), gave:

========== ==== ================= =================
Kind       Left Worst distance    Release 2.0.1
========== ==== ================= =================
inv        190  22.9 um           22.9 um
buf        38   22.4 um           22.4 um
aoi        112  21.2 um           21.2 um
oai        37   28.9 um           23.1 um
nand2      37   29.4 um           22.6 um
nor2       38   22.3 um           22.3 um
xor2       38   21.8 um           21.8 um
mux2       37   28.6 um           23.7 um
sdf        38   22.8 um           22.8 um
========== ==== ================= =================

Changes from release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch moves four pins of start cells and connects the five spares. 22
nets changed their pins and were routed again, and every other net kept its
wires. Sign-off timing of release 2.1.1's layout (run 45) equals release
2.0.1's at the worst path of every mode and corner except setup at FF
(+50.1 ps against +51.1) and the shift mode's setup. There the worst path is
now ``cfg_drop``'s from the operation bits, with +155.2 ps at SS against
+220.1 ps, because the drop's decode passes an AOI221 and a NAND2 spare;
release 2.0.1's worst shift path, ``packet_op`` to a descriptor clock gate's
enable, has +214.8 ps against +215.1. In the functional mode the 80 enables
lost at most 3.1 ps at SS (worst +125.2 to +122.3 ps). Hold at FF is +3.5 ps
in both. Power (104.6 mW at TT) and IR drop (1.82%) are unchanged.
