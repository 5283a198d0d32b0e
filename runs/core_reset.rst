Core reset at the request port
==============================

Releases 2.0 and 2.1 took a request at the third ``clk`` edge that samples
``rst_n`` low, the edge at which the core's registers load their reset values,
and never answered it. The specification's testbench now checks that
``req_ready`` is low at that edge, and failed on release 2.0's RTL in the
``resets``, ``sets`` and ``surfaces`` runs (commit 10845dc):

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 47 s
     fail run/test=resets,added_stages=2: BENCH FAIL (1 errors), after: error: 1122.0 ns edge 1403:
       req_ready high at the third edge that samples rst_n low
     fail run/test=sets,added_stages=2: BENCH FAIL (2 errors), ...
     fail run/test=surfaces,added_stages=2: BENCH FAIL (3 errors), ...

Releases 2.0.1 and 2.1.1 mend it: release 2.0's RTL with the mend through the
committed flow (a new layout, run 44), and release 2.1's patch made again as a
metal-only ECO on that layout.

Cause and fix
-------------

``req_ready`` is a register of the address generator, loaded from FIFO room,
the tag stage's advance and the drain. The core's two-flop synchronizer
resets it at the same edge as the request register, so at that edge it still
showed the value loaded one edge earlier, and the request taken there was
discarded with the request register.

``req_ready`` must therefore load 0 at the second edge that samples ``rst_n``
low, from a flop that sampled ``rst_n`` at the first. The first try took the
core synchronizer's first stage into ``req_ready``. Sign-off's crossings
check, run on the floorplan's netlist (``-D flow=`` a folder that points at
it), refused it:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core_reset_synchronizer.first: stage 1 of 2
     (u_core_reset_synchronizer.first) must feed one flip-flop of its own clock and nothing else,
     and feeds u_address_generator.req_ready, u_core_reset_synchronizer.q

The fix gives the request port a synchronizer of its own,
``u_request_reset_synchronizer``, whose second stage is ``req_ready``. Two
first stages can take an ``rst_n`` that falls close to an edge at different
edges. Where the core's takes it one edge before the request port's, the core
reset would act with ``req_ready`` still high, so the core reset is the core
synchronizer's output AND NOT ``req_ready``: it waits one edge for
``req_ready`` to fall. The ``rst_n`` crossing lists the ready condition's
registers under ``gated_by``. The second floorplan netlist passed the
crossings check (6 of 6 items), and the specification's testbench passed all
12 runs (commit b356b4e). Port timing is unchanged apart from that edge:
``req_ready`` is high from edge 3 after the release, and the first request can
be taken at edge 4.

``make reset-interlock`` holds each first stage in turn at 1 over the edge at
which the other takes ``rst_n`` low, with requests offered at every edge, and
checks that the core reset never acts while ``req_ready`` is high. All six
cases (each order, and no disagreement, with ``rst_n`` low for 4 and 10 edges)
pass. ``make reset-interlock-catches`` takes the interlock out and the bench
fails both request-late cases:

.. code-block:: text

   FAIL case request-late/4, reset edge 3: core reset asserted while req_ready is 1, a request taken
   FAIL case request-late/10, reset edge 3: core reset asserted while req_ready is 1, a request taken

The ports that take a transfer are the request port, the L2 response port and
the ring input. Only the request port has a ready. The L2 far end is reset by
the same ``rst_n`` and sends nothing for requests outstanding at the reset,
and the ring node drops the packet it holds at its own reset, as the
interface states, so neither has the pattern.

Release 2.0.1 layout (run 44)
-----------------------------

``make layout`` rebuilt the block from the mended RTL with the committed flow
in 3 min 7 s (8 threads). The outline, the macro places, the pins (the pin
tables of *Boomslang-TXC integration* came out equal) and the spare clusters
are the flow's as before; placement, the trees and the routes are new.

============================================ =============== ===============
Figure                                       Run 35 (2.0)    Run 44 (2.0.1)
============================================ =============== ===============
Placed cells, census                         60,136          59,743
Registers and latches                        14,483          14,484
Hold buffers, all / behind the L2 inputs     1,276 / 314     1,264 / 448
Hold buffers behind the other inputs         46              11
Flow's worst setup (scan lockup port)        -5.9 ps         +6.5 ps
Flow's worst hold                            --              +1.4 ps (L2)
Router DRC                                   0               0
============================================ =============== ===============

``signoff run --only slack,electrical`` on it passed all 49 items (4 min):
setup +23.6 ps and hold +3.5 ps.

Release 2.1.1 patch
-------------------

``eco/surface_patch.txt`` names values and rewires by the start netlist's
structure, and the new synthesis drives the write strobe differently: an
OR2 (``_081390_``) of ``~apply`` and the operation-2 decode, and the drop from
an AOI211 (``_083374_``) on ``~write`` and ``~register_meta``. The recipe's
first rewire therefore matched no cell, and it was mapped again:

- the write strobe's OR2 keeps its driver and ``~apply``, and its decode input
  moves to "not operation 1" (AOI221 of op3, op2, op1, then an OAI22 used as
  a NAND2 with op0);
- the drop's ``~write`` input moves to ``~(apply & operation 1 or 3)``, a
  NAND2 of ``apply`` and an AOI221 decode, so ``apply`` passes one spare;
- the drop's ``~register_meta`` input moves to ``~op1 & ~register_meta`` (an
  AO22 with both products equal, since no net carries ``register_meta`` true).

A first mapping took the drop's decode as ``~apply`` through two spares of
cluster 32, 34.5 um away, because cluster 27's one OAI22 went to the write.
Timed before routing it left ``cfg_drop`` at +58.6 ps (of +206.2), and it was
dropped. The same make call had routed it; that route was discarded.

==================== ======= ======================= ========================================
Spare                Kind    Farthest joined cell    Function, output net
==================== ======= ======================= ========================================
``spare_27_aoi_2``   AOI221  11.7 um                 no op3, op2 or op1, ``surface_write_high``
``spare_27_oai_0``   OAI22   10.7 um                 not operation 1, ``surface_write_other``
``spare_27_aoi_0``   AOI221  10.2 um                 operation 1 or 3, ``surface_drop_ops``
``spare_27_nand2_0`` NAND2   4.4 um                  not (apply and operation 1 or 3),
                                                     ``surface_drop_other``
``spare_27_mux2_0``  AO22    8.6 um                  neither op1 nor a META register number,
                                                     ``surface_drop_register``
==================== ======= ======================= ========================================

======================= ====== ============================ =========================
Cell                    Pin    From                         To
======================= ====== ============================ =========================
``_056522_`` (AO32)     B1     ``_004956_`` (not arriving   ``_018558_`` (arriving
                               op0)                         op1)
``_081390_`` (OR2)      B      ``_017675_`` (operation 2)   ``surface_write_other``
``_083374_`` (AOI211)   B      ``_043874_`` (not write)     ``surface_drop_other``
``_083374_`` (AOI211)   A1     ``net1750`` (not META)       ``surface_drop_register``
======================= ====== ============================ =========================

83 points change, as before, and the patched netlist gives the new
synthesis's next state at all of them on both sets of patterns. The five
tie nets lose 20 pins, and no gate is left without a load.

.. image:: ../doc/patch_2_1.png
   :width: 350

The patch on release 2.1.1's routed layout (``make picture-2.1``): the five
spares taken (red) in cluster 27 (grey, its other spares), the cells that the
patch joins (ochre), and the wires of the 22 touched nets by layer (M2 blue,
M3 green, M4 purple, M5 orange, M6 teal). North is up.

Timed before routing on estimated wires (``make timing-2.1``):

===== =============================== ========= ========= ==========
Mode  Endpoints                       Before    After     Hold after
===== =============================== ========= ========= ==========
func  80 clock-gate enables, worst    +113.2    +111.1    +47.1
func  ``cfg_drop``                    +206.2    +132.8    +135.8
shift 80 clock-gate enables, worst    +207.0    +207.0    +47.1
===== =============================== ========= ========= ==========

The enables lose at most 3.4 ps. ``cfg_drop`` loses 73 ps on the path from the
operation bits, which are held stable while the synchronized request is
raised. The bad inputs were remade for this netlist:
``make timing-2.1-catches`` stops at -551.2 ps on a detour of ``~apply``
through two inverters at the far corner, and ``make patch-2.1-catches``
refuses a recipe that drops the register term (``cfg_drop`` differs).

The route changed the pins of 22 nets (5 new, 5 tie nets, 12 logic nets), of
which 8 kept their wires; every other net was held. The router left no
violation and released no held net (one trial). The goal of at most 47 nets
rerouted (22 nets and one release for each of the 25 spare pins) was
committed from the patch's record after that route and before sign-off judged
it.

Sign-off
--------

Run 45 was the whole sign-off run of each configuration with ``--record``, in
run 44's build: release 2.0.1 at commit 907d28a (27 min), then release 2.1.1
at commit 4eed156 (28 min). Between them only the ``rst_n`` crossing's
``gated_by`` list was narrowed to the registers of the ready condition (the
second floorplan check above passed with it). Both passed:

.. code-block:: text

   SIGNOFF PASS texel_cache: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS texel_cache_2_1: 30 passed; not applicable: antenna, levels, faults, record
     goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0);
            nets_rerouted 22 (at most 47)
     frozen: base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes

The record was written, not compared, in that run. Against release 2.0's
record it moved the wire length by +4.7% (518,954 to 543,420 um), beyond the
record's 2%, and synthesis cells by -1.6%.

===================================== ============== ============== ============== ==============
Figure                                Release 2.0    Release 2.0.1  Release 2.1    Release 2.1.1
                                      (run 38)       (run 45)       (runs 41, 43)  (run 45)
===================================== ============== ============== ============== ==============
Setup SS / TT / FF, func              +18.4 / +37.3  +23.6 / +42.6  the same as    +23.6 / +42.6
                                      / +45.2 ps     / +51.1 ps     2.0            / +50.1 ps
Hold FF (SS)                          +3.6 (+11.2)   +3.5 (+3.6)    +3.6 (+11.2)   +3.5 (+3.6)
Setup SS, worst L2 input              +18.4 ps       +26.3 ps       +18.4 ps       +26.3 ps
Shift setup SS                        +158.6 ps      +215.1 ps      +179.5 ps      +155.2 ps
Clock mean arrival / skew, SS         199.8 / 24.8   197.0 / 20.9   the same       197.0 / 20.9
Power at TT                           104.6 mW       104.6 mW       104.6 mW       104.6 mW
IR drop, worst rail                   1.82%          1.82%          1.82%          1.82%
Mutants / control mutants caught      96.7 / 90.0%   96.7 / 85.0%   96.7 / 90.0%   96.7 / 85.0%
DRC judged markers (stock-class)      0 (36,197)     0 (37,367)     0 (36,197)     0 (37,367)
LVS                                   clean          clean          clean          clean
Nets rerouted (goal)                  --             --             21 (43)        22 (47)
===================================== ============== ============== ============== ==============

In the shift mode release 2.1.1's worst path is ``cfg_drop``'s from the
operation bits (+220.1 to +155.2 ps at SS), through the drop's AOI221 and
NAND2 spares; the 80 enables lost at most 3.1 ps in the functional mode and
4.4 ps in the shift mode. Own checks on run 44's build passed for both
layouts: unknown outputs, scan shift (16 chains), SLVT 4.7%, clock 215.9 ps
latest sink and 26.1 ps spread, views within 3.4 ps, floorplan, hand-off
constraints, and spares (release 2.1.1: 5 used, 565 left, worst distance
29.4 um for NAND2).

The mutant draw moved with the RTL. It leaves 9 (a descriptor clock gate's
clock inverted), 106 and 109 (the metadata lookup's address and way loaded
at every edge) and 108 (the tag array's replacement trees reset to ones), on
both releases. ``make proofs`` proves 9, 106 and 109 invisible. The tag
array's unit testbench fails 108 in case B, whose cold allocations must take
ways 0, 2, 1 and 3, and ``make tag-unit-catches`` now keeps that mutant.
The pitch reset proof, whose mutant 96 no longer survives, stopped with a
solver error because its harness left the address generator's new input
unconnected; the input is now free and shared, and the proof passes. On the
mended RTL ``make proofs`` passed all 7 proofs (33 min), the pitch proof's bad
input failed as expected, and ``make proofs-2.1`` on release 2.1.1's copy
passed its 4 proofs and failed its 2 bad inputs as expected (10 min). The
other bad inputs of ``make proofs-catches`` were not rerun.

Run 46 was the release run: ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit 9f879b1 from an empty build folder, 89 min. It rebuilt both
layouts byte for byte (run 44's DEFs) and passed under the release bars:

.. code-block:: text

   SIGNOFF PASS texel_cache: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS texel_cache_2_1: 31 passed; not applicable: antenna, levels, faults
     rebuilt 8 of 8, record 21 of 21 (each configuration); nets_rerouted 22 (at most 47)

The own checks that ``make signoff`` runs after each passed (unknown outputs,
scan shift, SLVT share, the monitor and the bench with a repair stage, clock,
views, floorplan, hand-off constraints, and spares for release 2.1.1). CI
(``.ci/run``, 19 steps) passed in 683 s on a clean clone of the same commit
with an empty HOME, beside the release run.

Not run or open
---------------

- The reset interlock bench runs on the RTL alone and models the two first
  stages' disagreement by forcing one of them as ``rst_n`` falls; it models
  no disagreement at the rise and no metastable value. ``req_ready`` has the
  ready condition's AND in front of it, so the request port's first stage has
  a gate's delay less to settle than a plain two-flop synchronizer (a reading
  of the design, not measured).
- The ``rst_n`` crossing names the tag array's registers (``u_tag_array.*``,
  688 of them reach ``req_ready``) under ``gated_by``; sign-off takes the list
  as written.
- Where the request port's first stage takes a falling ``rst_n`` one edge
  after the core's, a request taken at the third edge after the fall is
  dropped by the core reset one edge later, which the interface now allows.
- The extra mutant draw (``--seed 2``) was not repeated on the mended RTL.
- Cluster 27's OAI22, NAND2 and MUX2 kinds lie up to 28.9, 29.4 and 28.6 um
  from a site after release 2.1.1's patch (recorded).
- The flow's timing reads the output ports about 22 ps below sign-off (run 44:
  scan lockup ports +6.5 to +9.4 ps in the flow, +29.0 to +31.9 ps in run 45),
  as on release 2.0.
