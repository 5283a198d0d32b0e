Boomslang-TXC integration
=========================

``texel_cache`` is delivered to the shader core as a flat ASAP7 hard macro,
and the GPU holds 96 copies. Copies are stacked north to south and abut, so
that the ring and the scan chains pass straight from the north pins of one copy
into the south pins of the next. The ports, the handshakes and the behaviour in
and after reset are specified in *Boomslang-TXC interface*, and the floorplan
and the clocking in *Boomslang-TXC texel cache*. Neither is repeated here.

Figures come from run 13 in *Runs*, the routed layout that the flow of
commit a2ef7c2 builds, and the whole sign-off run on it. Release 1.0 rebuilt
the same layout from a clean checkout (see *Runs*, *Release 1.0*). Timing,
power and IR drop that touch the SRAMs rest on their typical-only views, so
those figures are estimates.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on its
routed layout: a ring write to BASE, META or CLEAR drops only the tiles that
its own surface allocated (and every metadata sector), and a write to SIZE or
PITCH drops nothing. *Boomslang-TXC texel cache*, section *Release 1.1:
invalidation by surface*, gives the rule and *Boomslang-TXC interface*,
section *Ring and registers*, the outcome at the ports. The memory rule at the
ring is the one that changes for the integrator:

======== ==================================================================
Release  Before a tile is read again after its memory (sectors or metadata)
         was rewritten
======== ==================================================================
1.0      any applied ring packet
1.1      a write to BASE, META or CLEAR (the same value will do) of every
         surface that has read the tile since the last invalidate, or an
         invalidate packet; surfaces over the same tiles change their
         descriptors together
======== ==================================================================

The ports, pins, outline, clocks, modes and macros are those of release 1.0,
and so is every start cell's place. Release 1.1's views are committed in
``handoff_1_1/`` and written by ``make rebind-handoff`` into
``build/handoff-rebind/``, in the same forms as the views below, with the
same outline, pins and macros. Release 1.1 was rebuilt from a clean checkout
and signed off again (run 18). Its figures come from run 15 in *Runs*
(*Rebind ECO*), which gives them beside release 1.0's; the figures in the
rest of this document are release 1.0's. Those that differ:

================================== ============ ============
Figure                             Release 1.0  Release 1.1
================================== ============ ============
Setup slack, SS, func              +16.5 ps     +23.9 ps
Hold slack, FF                     +6.5 ps      +6.7 ps
Clock, mean arrival at SS          194.7 ps     199.3 ps
Clock, latest sink (own check)     213.1 ps     217.6 ps
Clock skew (own check)             23.4 ps      23.5 ps
Placed cells                       55,518       56,920
Power, TT, workload                89.7 mW      90.2 mW
Scan chains of ``clk``             913 flops    930 or 931
================================== ============ ============

The worst Liberty arcs (-4.0, -2.2 and -1.9 ps), the IR drop (1.27%) and the
pins are release 1.0's.

Views
-----

``make handoff`` writes the views of the routed layout into
``build/handoff/``. The LEF, the three Liberty models, the two SDC files and
the scan order are committed in ``handoff/`` (``make handoff-commit``), and
sign-off proves them equal to the rebuilt ones. The GDS, the netlist and the
SPEF are not committed, and the release record gives the SHA-256 of each.

======== =========================== =========================================== ============================================
View     File                        Contents                                    Made by
======== =========================== =========================================== ============================================
GDS      ``texel_cache.gds``         the routed layout with the kit's cell       ``make gds``: the routed DEF streamed and
                                     layouts, the ten SRAMs as empty cells, and  merged with the cell layouts in KLayout
                                     the L outline in the top cell               (``flow/gds.py``)
LEF      ``texel_cache.lef``         abstract of class ``BLOCK`` and size 145.8  ``make views``: ``write_abstract_lef`` on the
                                     by 233.28 um, signal pins on M4 and M5,     routed database in the SS session, after the
                                     ``VDD`` and ``VSS`` on M7, obstructions on  notch's routing obstructions are removed
                                     M1 to M7 and the threshold implant layers
Liberty  ``texel_cache_SS.lib``,     timing models, one for each corner          ``make views``: ``write_timing_model``, each
         ``texel_cache_TT.lib``,                                                 corner in a separate session, on the routed
         ``texel_cache_FF.lib``                                                  database with the extracted SPEF and the
                                                                                 functional constraints less their driving
                                                                                 cells, clocks propagated
Netlist  ``texel_cache.v``           routed netlist without fill and tap cells   ECO stage, ``write_verilog``
SPEF     ``texel_cache.spef``        parasitics of the routed block              ECO stage, ``extract_parasitics`` with the
                                                                                 kit's rules
SDC      ``texel_cache_func.sdc``,   the block's constraints in the functional   ``make handoff``: ``scripts/handoff_sdc.tcl``
         ``texel_cache_shift.sdc``   and the shift mode, every port budget       reads ``constraints/`` on the routed netlist
                                     resolved to a reference pin, nothing        and SPEF with all three corners loaded and
                                     sourced                                     writes each command out resolved
Scan     ``texel_cache_scan_chains`` each chain's flops in shift order, with     the cts stage (``flow/scan_reorder.tcl``)
order    ``.txt``                    chain, position and clock
======== =========================== =========================================== ============================================

Outline
-------

The outline is an L. The DEF's die area is the bounding box, and the notch at
the northwest corner is made of a placement blockage and of routing
obstructions on M1 to M7. No row enters the notch.

===================================== =============================== ================
Item                                  Corners (um)                    Size (um)
===================================== =============================== ================
Die area, bounding box                (0, 0) to (145.80, 233.28)      145.80 x 233.28
Notch, placement blockage             (0, 174.96) to (48.60, 233.28)  48.60 x 58.32
Notch, routing obstructions M1 to M7  (0, 175.06) to (48.60, 233.28)  48.60 x 58.22
L                                     die area less the notch         31,177.87 um2
===================================== =============================== ================

The routing obstructions start 0.1 um above the notch's south face, so that
the rail shared with the last row below it keeps its vias.

The LEF gives the bounding box only. LEF describes a macro that is not a
rectangle by obstructions on a layer of type ``OVERLAP``, and the kit's
technology LEF defines no such layer (its ``OVERLAP`` entry is commented out).
The abstract writer of the layout tool writes no ``OVERLAP`` obstruction
either. Given an L-shaped die area in a small trial, it obstructed the notch on
every layer instead, which would bar the address unit from it. The block
therefore keeps a rectangular die area, and its abstract holds no obstruction
over the notch. The only obstruction shapes that reach into it are slivers of
the block's wiring along the south face, at most 0.06 um above it. The
notch's south and east faces carry the request pins, and its east face the
clock, reset and scan enable pins (see *Pins*).

A tool that reads only the LEF takes the whole box as the macro's. The core
must keep other cells and wires out of the notch apart from the address
unit, and the address unit's place in the notch must be given to the core's
placer explicitly.

The GDS carries the L as one polygon on the kit's ``BOUNDARY`` layer (100/0) in
the top cell. The DEF reader also writes the die area as a box on 235/0, and
the notch's placement blockage as a box on 31/0.

Pins
----

The two tables below are generated from the routed DEF by
``scripts/pin_table.py`` (``python3 scripts/pin_table.py
build/flow/eco/texel_cache.def``) and were taken from run 13's layout,
whose pins are those of run 11.
Positions are the pin centres along the edge, x on the south and north edges
and on the notch's south face, y on the others. Each pin stands 0.072 um
inside its face, the layer's spacing to wide metal, so a wire from outside enters the
outline by that much.

======================= ====== ================ ===== ========= =======
Port                    Dir.   Edge             Layer From (um) To (um)
======================= ====== ================ ===== ========= =======
``ring_in_valid``       input  south edge       M5    76.716    76.716
``ring_in_data[15:0]``  input  south edge       M5    76.908    79.788
``scan_in[15:0]``       input  south edge       M5    79.980    82.860
``l2_rsp_data[255:0]``  input  east edge        M4    7.836     154.716
``l2_rsp_valid``        input  east edge        M4    155.292   155.292
``l2_req_credit``       input  east edge        M4    155.868   155.868
``l2_req_valid``        output east edge        M4    156.444   156.444
``l2_req_addr[34:0]``   output east edge        M4    157.020   176.604
``ring_out_valid``      output north edge       M5    76.716    76.716
``ring_out_data[15:0]`` output north edge       M5    76.908    79.788
``scan_out[15:0]``      output north edge       M5    79.980    82.860
``clk``                 input  notch east face  M4    177.660   177.660
``rst_n``               input  notch east face  M4    177.852   177.852
``ring_clk``            input  notch east face  M4    178.044   178.044
``ring_rst_n``          input  notch east face  M4    178.236   178.236
``scan_en``             input  notch east face  M4    178.428   178.428
``req_v[13:5]``         input  notch east face  M4    181.548   197.292
``req_valid``           input  notch east face  M4    199.260   199.260
``req_tag[15:0]``       input  notch east face  M4    201.228   230.748
``req_ready``           output notch south face M5    4.284     4.284
``req_surface[3:0]``    input  notch south face M5    6.060     11.388
``req_u[13:0]``         input  notch south face M5    13.164    36.252
``req_v[4:0]``          input  notch south face M5    38.028    45.132
``rsp_texel[127:0]``    output west edge        M4    3.948     150.252
``rsp_tag[15:0]``       output west edge        M4    151.404   168.684
``rsp_valid``           output west edge        M4    169.836   169.836
``rsp_ready``           input  west edge        M4    170.988   170.988
``VDD``                 inout  14 straps, at x  M7    2.816     143.216
``VSS``                 inout  14 straps, at x  M7    2.080     142.480
======================= ====== ================ ===== ========= =======

The supply pins are vertical M7 straps on a 10.8 um pitch. The five of each
net that lie over the notch end at its south face, and the others run over the
whole height.

Each ring and scan output leaves the north edge at exactly the x of its input
on the south edge, so abutted copies connect without routing.

==================== ===================== ===== ============ ============
South input          North output          Layer x south (um) x north (um)
==================== ===================== ===== ============ ============
``ring_in_valid``    ``ring_out_valid``    M5    76.716       76.716
``ring_in_data[0]``  ``ring_out_data[0]``  M5    76.908       76.908
``ring_in_data[1]``  ``ring_out_data[1]``  M5    77.100       77.100
``ring_in_data[2]``  ``ring_out_data[2]``  M5    77.292       77.292
``ring_in_data[3]``  ``ring_out_data[3]``  M5    77.484       77.484
``ring_in_data[4]``  ``ring_out_data[4]``  M5    77.676       77.676
``ring_in_data[5]``  ``ring_out_data[5]``  M5    77.868       77.868
``ring_in_data[6]``  ``ring_out_data[6]``  M5    78.060       78.060
``ring_in_data[7]``  ``ring_out_data[7]``  M5    78.252       78.252
``ring_in_data[8]``  ``ring_out_data[8]``  M5    78.444       78.444
``ring_in_data[9]``  ``ring_out_data[9]``  M5    78.636       78.636
``ring_in_data[10]`` ``ring_out_data[10]`` M5    78.828       78.828
``ring_in_data[11]`` ``ring_out_data[11]`` M5    79.020       79.020
``ring_in_data[12]`` ``ring_out_data[12]`` M5    79.212       79.212
``ring_in_data[13]`` ``ring_out_data[13]`` M5    79.404       79.404
``ring_in_data[14]`` ``ring_out_data[14]`` M5    79.596       79.596
``ring_in_data[15]`` ``ring_out_data[15]`` M5    79.788       79.788
``scan_in[0]``       ``scan_out[0]``       M5    79.980       79.980
``scan_in[1]``       ``scan_out[1]``       M5    80.172       80.172
``scan_in[2]``       ``scan_out[2]``       M5    80.364       80.364
``scan_in[3]``       ``scan_out[3]``       M5    80.556       80.556
``scan_in[4]``       ``scan_out[4]``       M5    80.748       80.748
``scan_in[5]``       ``scan_out[5]``       M5    80.940       80.940
``scan_in[6]``       ``scan_out[6]``       M5    81.132       81.132
``scan_in[7]``       ``scan_out[7]``       M5    81.324       81.324
``scan_in[8]``       ``scan_out[8]``       M5    81.516       81.516
``scan_in[9]``       ``scan_out[9]``       M5    81.708       81.708
``scan_in[10]``      ``scan_out[10]``      M5    81.900       81.900
``scan_in[11]``      ``scan_out[11]``      M5    82.092       82.092
``scan_in[12]``      ``scan_out[12]``      M5    82.284       82.284
``scan_in[13]``      ``scan_out[13]``      M5    82.476       82.476
``scan_in[14]``      ``scan_out[14]``      M5    82.668       82.668
``scan_in[15]``      ``scan_out[15]``      M5    82.860       82.860
==================== ===================== ===== ============ ============

Clocks
------

``clk`` enters at the east face of the notch and drives a separate tree inside
the block, and so does ``ring_clk`` for the ring node. The ``clk`` figures below
are at the slow corner with the extracted parasitics and without derates
(``make check-clock``), and each ``clk`` register, lockup latch and SRAM clock
pin counts as a sink.

===================================== ========= =====================
Figure (``clk``, SS)                  Run 13    Limit
===================================== ========= =====================
Mean arrival at the sinks             201.1 ps  none
Latest sink (metadata SRAM clock pin) 213.1 ps  350 ps insertion
Earliest sink                         189.7 ps  none
Skew                                  23.4 ps   80 ps
===================================== ========= =====================

The limits are the specification's.

Port budgets count from the mean register clock arrival. The constraints take
the reference of each port delay from ``at_mean_arrival``, which picks the
register whose clock arrival, midway between early and late, lies nearest the
mean of all registers at each corner. SRAMs and clock gates are left out of
that mean. A request input with a 320 ps budget must therefore arrive within
320 ps of the edge at an average register of the block, which at SS is about
515 ps after the edge at the ``clk`` pin (run 13, mean register arrival
195 ps as sign-off's clocks check reads it). For the budgets to hold, the
core's tree must reach the ``clk`` pin earlier than the registers of the units
that exchange data with the block, by the block's mean arrival.

The table gives the share of the cycle taken outside the block, as the
constraints' maximum and minimum port delays.

=============== ================================ ================ ============ =============
Interface       Ports                            Clock            Maximum      Minimum
=============== ================================ ================ ============ =============
Request         ``req_*``                        ``clk``          320 ps       0
Response        ``rsp_*``                        ``clk``          365 ps       0
L2              ``l2_*``                         ``clk``          500 ps       0
Ring            ``ring_in_*``, ``ring_out_*``    ``ring_clk``     2.5 ns       0
Scan in         ``scan_in``                      as its chain     0.65 period  0.35 period
Scan out        ``scan_out``                     as its chain     0.35 period  -0.35 period
Scan enable     ``scan_en``                      ``clk``          0.25 period  0
=============== ================================ ================ ============ =============

The budgets assume that each input is driven by an x4 buffer and each clock by
an x8 buffer, and that each output sees 4 fF (about 15 um of wire and one pin),
or 8 fF on ``l2_req_*`` (about 40 um). ``rst_n`` and ``ring_rst_n`` are
bounded from the pins to their synchronizers at one ``clk`` period and carry no
hold check, so they may change at any time against either clock.

The ten SRAMs have eleven clock pins, because the FIFO has a write and a read
clock. They leave the clock net while the tree is built. Each then gets a
separate driver just outside the halo of its macro, a copy of the nearest ungated
``clk`` leaf buffer that shares its input, so that the pin sees about the
latency of the registers around it. These drivers are kept out of later
repairs.

Scan
----

The 16 chains, their clocks and the lockup latch at the end of each are
described in *Boomslang-TXC texel cache*, section *Clocks, resets and modes*.
The shift runs with ``scan_en`` high and both clocks at 10 ns from the tester,
in phase, as the shift constraints set them.

============ ============ ================ ======================================
Chains       Clock        Flops (run 13)   ``scan_out`` against ``scan_in``
============ ============ ================ ======================================
0 to 14      ``clk``      913 each         inverted
15           ``ring_clk`` 58               true
============ ============ ================ ======================================

Scan stitching links the flops by location after placement, and once the
clock tree is built each chain is put in order along it, so that neighbours
share a clock leaf wherever they can. The final order is committed as
``handoff/texel_cache_scan_chains.txt``, one flop a line with its chain, its
position (1 is next to ``scan_in``), its clock and its instance name in the
hand-off netlist, brackets escaped with a backslash.

The ASAP7 scan flop (SDFH) has only an inverted output, and each flop's scan
input takes the previous flop's QN. A bit shifted in is therefore inverted
k - 1 times when it is loaded into position k, and a bit captured at position k
of a chain of n flops leaves at ``scan_out`` inverted n - k + 1 times. The
input buffer, the lockup latch and the output buffer do not invert. A chain of
odd length thus returns the complement of what entered it.

Power
-----

The grid of the core must meet each ``VDD`` and ``VSS`` strap on M7.

======================================================= =========== ============================
Figure                                                  Run 13      Source
======================================================= =========== ============================
Power at TT on the workload                             89.7 mW     sign-off power
Static drop inside the block, with ideal supplies at    1.27%       sign-off IR drop
the M7 pins, worst rail
Left of the specification's 2% for the core's grid      0.73%       2% less the block's drop
======================================================= =========== ============================

The drop analysis takes the SRAM powers from the specification's limits
(4.0 mW per bank, 6.0 mW for the metadata macro, 3.0 mW for the FIFO), so the
drop is an estimate.

Resets
------

The reset widths, the outcome of each reset and the first accepting edge are
given in *Boomslang-TXC interface*, section *Resets*, and the reason for the
synchronizers in *Boomslang-TXC texel cache*, section *Clocks, resets and
modes*. Both resets are asynchronous at the pins and synchronized inside, so
the core adds no synchronizer. Neither section sets an order
between the release of ``rst_n`` and that of ``ring_rst_n``.

The L2 far end of each copy must be reset by that copy's ``rst_n`` and leave
reset no later than the cache's first accepting edge, as *Boomslang-TXC
interface*, section *Resets*, and *Boomslang-TXC texel cache*, section *L2
port*, require.

Timing models
-------------

================== ======== ====== =========== ===========================
Model              Corner   Supply Temperature Worst gap to block, run 13
================== ======== ====== =========== ===========================
``texel_cache_SS`` slow     0.63 V 100 C       -4.0 ps (``ring_in_valid``)
``texel_cache_TT`` typical  0.70 V 25 C        -2.2 ps (``ring_out_data[8]``)
``texel_cache_FF`` fast     0.77 V 0 C         -1.9 ps (``ring_out_data[8]``)
================== ======== ====== =========== ===========================

``make check-views`` compares each port of each model with the routed block.
The model is timed in a wrapper with the same ports, the block with its SPEF,
both under the functional constraints with the clocks timed from their ports,
and each port's setup and hold slack must agree within 5 ps. The resets are
bounded by a maximum delay that ignores clock latency, which no Liberty arc can
carry, so they are not compared.

The models are written under the functional constraints' derates: 5% early and
late on cells and nets, and 10% on the SRAMs. The setup and hold arcs of the
inputs include them, and a cell-delay derate leaves them unchanged. The
clock-to-output arcs do not include them, and agree with the block only when
the instance's cell delays are derated by 5% at the core level, as the
comparison does. Timed without that derate, the outputs of the run 11 SS model
had up to 23.9 ps more setup slack and up to 22.3 ps more hold slack than the
block's paths, and with it they agreed within 2.7 ps. The core must therefore
derate the instance with ``set_timing_derate -cell_delay`` (0.95 early, 1.05
late) and leave its check arcs alone, because a derate that also covered the
checks would count the block's derate twice on the inputs.

Estimates and open items
------------------------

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
                                               reaches only scan inputs. The unknown-output check
                                               watches the four functional control outputs only.
Liberty arcs at SS                             Within 1.0 ps of the 5 ps limit (-4.0 ps at
                                               ``ring_in_valid`` setup, run 13).
Hand-off SDCs, one corner a session            Read one corner a session, as sign-off times, their
                                               single reference pin gives slacks up to 2.2 ps apart
                                               from sign-off's, which picks its reference register
                                               at each corner. With the three corners in one session
                                               they agree exactly.
GDS layer 31/0                                 The notch's placement blockage lands on 31/0, a number
                                               the stream reader chose, outside the kit's layer map.
Surviving mutants                              Three mutants of sign-off's mutant check survive.
                                               Two load the metadata cache's address and way registers
                                               in every state, and ``make proofs`` proves that no port
                                               sees them. One inverts the clock of a descriptor
                                               register's clock gate. The proof shows no port sees it
                                               while ``ring_rst_n`` stays high, and a footprint in
                                               flight across a ring reset does see it, with texels
                                               that the interface leaves unspecified. A second draw
                                               left three more: two are proved invisible at their
                                               unit's ports, and one delays a metadata lookup by two
                                               edges, a latency no rule fixes (see *Runs*, *Release
                                               1.0*).
Invalidate on every ring write (1.0)           In release 1.0 every applied ring write invalidates the
                                               whole cache. A rebind of another surface every 10,000
                                               cycles takes the hit stream from 4,000 to 3,218 texels
                                               per kcycle (``make rebind-figure-1.0``); release 1.1
                                               keeps 3,972 (run 15).
Ring contract (1.1)                            Rewritten memory needs a BASE, META or CLEAR write to
                                               every surface that read the tile since the last
                                               invalidate, or an invalidate (see *Release 1.1*). The
                                               testbench follows it through a rewrite with CLEAR
                                               writes only, not with BASE, META or an invalidate.
Compressed misses serialize                    A compressed tile's last sector waits for every earlier
                                               fill's last write, about one L2 round trip plus decode
                                               per compressed miss. No target measures the cost.
Equivalence checking                           It runs with scan held off and without the pulse rule,
                                               so glitches and crossings are left to the crossing check
                                               and the testbench. Sign-off's RTL comparison rests 58 of
                                               42,469 points of the pitch multiply on random cycles.
Sector order within a fill                     Not checked by the testbench.
DRC sampled                                    Sign-off DRC reads a sample of the die's windows (72 of
                                               360). The 35,256 markers of run 13 that lie in 14 rules
                                               that stock blocks break too are not judged. The release
                                               run's extra draw read another sample.
============================================== ==========================================================
