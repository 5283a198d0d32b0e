Release 2.1: invalidate surface as a metal-only ECO
===================================================

Release 2.1 adds ring operation 3, *invalidate surface* (*Boomslang-TXC texel
cache*, section *Release 2.1: invalidation of one surface*). It was made on
release 2.0's routed layout, run 35's as the committed flow rebuilds it byte
for byte, with spare cells only: every cell, its master and its place, fill
included, stays release 2.0's, and only wires and vias change.

Patch
-----

The patched RTL went through release 2.0's synthesis. ``eco/spare_patch.py``
simulated the routed netlist and the new synthesis on two independent sets of
12,288 random register states, inputs and SRAM outputs (scan enable at 0).
83 points change their next state: the enables of the descriptor table's 80
clock gates, ``cfg_drop``, and the ring node's ``request`` and
``ring_out_valid``. Seed 1 alone found 82; the enable of surface 3's PITCH
gate changes only on a decode that its patterns never drew, and seed 2 drew
it. The patch names its gates and moved pins by the values that they carry
(``eco/surface_patch.txt``), and the script found every one of them in the
routed netlist by value. The patched netlist gave the new synthesis's next
state at every point on both sets.

In the routed netlist the write strobe is the output of one NAND2
(``_084447_``) whose inputs are ``apply`` and operation != 2, and it reaches
the 80 enables through each surface's decode. Repair had made no clone of it,
so the rewire that applies to every cell driving the old strobe found one.
The first mapping put ``apply`` behind two spares on the way to that NAND2 and
cost the worst enable 93 ps on estimated wires (121.0 to 28.0 ps). The final
one leaves ``apply`` on the NAND2 and decodes operation 1 on its other input;
the NAND2 of the drop loads ``apply`` from the same cluster, 4 um from its
driver, after a NAND2 taken from the next cluster (30 um off) had cost the
enables 50 ps.

=================== ======= ======= ===================== ================================================
Spare               Kind    Cluster Farthest joined cell  Function (inputs, output net)
=================== ======= ======= ===================== ================================================
``spare_27_oai_0``  OAI22   27      8.8 um                op1 or not op0 (``_004941_`` twice, ``net1655``
                                                          twice), ``surface_write_op0``
``spare_27_aoi_1``  AOI221  27      7.3 um                operation 1 (``net1658``, ``net1657`` twice each,
                                                          ``surface_write_op0``), ``surface_write_op``
``spare_27_nand2_0`` NAND2  27      9.1 um                not (op0 and apply) (``net1655``, ``_045114_``),
                                                          ``surface_drop_op0``
``spare_27_aoi_0``  AOI221  27      12.1 um               apply with operation 1 or 3 (``net1658``,
                                                          ``net1657`` twice each, ``surface_drop_op0``),
                                                          ``surface_drop_apply``
``spare_27_mux2_0`` AO22    27      15.2 um               op1 or a META register number (``net1656``,
                                                          ``_028223_`` twice each), ``surface_drop_register``
=================== ======= ======= ===================== ================================================

Distances are Manhattan, from the spare's corner to the farthest cell that
drives or takes one of its nets. Four pins of start cells moved:

======================= ========== ===================== =====================================================
Cell                    Pin        From                  To
======================= ========== ===================== =====================================================
``_070956_`` (AO32)     B1         ``_004956_`` (not     ``_021153_`` (arriving op1), so the ring node's
                                   arriving op0)         handshake decode ORs the two low bits
``_084447_`` (NAND2)    B          ``_019148_``          ``surface_write_op``: the write strobe on operation 1
                                   (operation != 2)
``_085749_`` (OA211)    B          ``_046088_`` (write)  ``surface_drop_apply``
``_085749_`` (OA211)    A1         ``_028223_`` (META)   ``surface_drop_register``
======================= ========== ===================== =====================================================

The five spares' tie nets lose all 18 of their pins. No gate is left without
a load: the nets that lose a pin (``_004956_``, ``_019148_``, ``_046088_``,
``_028223_``) keep other loads. The full list is ``build/release-2.1/patch/
record.txt``, written by ``make build/release-2.1/patch/edits.tcl``.

.. image:: ../doc/patch_2_1.png
   :width: 350

The patch on release 2.1's routed layout (``make picture-2.1``): the five
spares taken (red) in cluster 27 (grey, its other spares), the cells that the
patch joins (ochre), and the wires of the 21 touched nets by layer (M2 blue, M3
green, M4 purple, M5 orange, M6 teal). North is up; the window is about 14 by
21 um.

Timing before routing
---------------------

``make timing-2.1`` timed the patch on the routed database, one session a
mode, at the 83 changed endpoints. Every net was estimated from placement
before and after the patch, so the two readings differ by the patch alone; the
routed reading (run 35's extraction) is given beside them. The stage stops if
a changed endpoint falls below 5 ps of setup or 3.5 ps of hold.

===== ==================================== ======== ========= ========= ============
Mode  Worst changed endpoint               Routed   Estimated Estimated Hold after
                                                    before    after     (worst)
===== ==================================== ======== ========= ========= ============
func  surface 14 CLEAR gate enable         +107.4   +121.0    +106.2    +49.2
shift surface 8 BASE gate enable           +146.3   +149.0    +182.6    +49.2
===== ==================================== ======== ========= ========= ============

In the functional mode the enables lost up to 14.9 ps, from ``apply``'s new
load, and ``cfg_drop`` 47 ps (of +384). In the shift mode the ``packet_op``
path to the enables gained 36 ps: the four-input OR that decoded operation !=
2 is off the path. The ring node's two registers and every hold reading are
unchanged.

Route and trials
----------------

``make layout-2.1`` runs ``eco/surface.tcl`` on the routed database. 21 nets
change their pins: 5 new nets, the 5 tie nets, and 11 logic nets. The 7 that
only gain pins keep their wires; the others lose them. Every other net is
held as special wiring, and the touched nets are routed (release 1.1's held
route). The goal, at most 43 nets rerouted, was set from the patch's record
(21 nets and one release for each of the 22 new spare pins) and committed
after the first route had run and before sign-off had judged it.

===== ========================================== ======== ======== ===================================
Trial Change                                     Nets     Router   Result
                                                 rerouted DRC
===== ========================================== ======== ======== ===================================
a     nets that only gain pins keep their wires  21       0        this layout: no held net released,
                                                                   no cell changed, sign-off routing
                                                                   found no open or short
===== ========================================== ======== ======== ===================================

The router took 7 s. Its first pass left one violation, which the second
mended; no pin was shut in, so no held net was released. The last call, after
the held nets got their wires back, reported 6 um of wire of nets with a
non-default rule written as taper where that rule's spacing was not kept.
Sign-off counted the 21 touched nets as rerouted and no other, and found the
clock tree's cells, places and sinks unchanged (run 40).

Sign-off
--------

Run 40 judged trial a's layout with the frozen, routing and equivalence
checks alone (``--only frozen,routing,antenna,equiv``): cells added, removed,
resized and moved 0, nets rerouted 21, base layers, ports, pins, pin order,
outline and clock tree unchanged; routing with no open, short or rule
violation; the ECO's netlist equal to release 2.1's resynthesised RTL.

Run 41 wrote release 2.1's record (``--only bench,slack,power,placement,
routing,constrained,exceptions,size,ir,electrical,clocks --record``, 42
minutes, all 11 checks passed). Against release 2.0's record:

=============================== ============ ============
Figure                          Release 2.0  Release 2.1
=============================== ============ ============
Setup slack, worst (SS)         +18.43 ps    +18.43 ps
Hold slack, worst (FF)          +3.573 ps    +3.588 ps
Shift setup at SS               +158.6 ps    +179.5 ps
Power at TT                     104.621 mW   104.621 mW
Wire length                     518,954 um   519,035 um
IR drop, worst rail             1.82%        1.82%
Cells of files.synth            52,995       52,124
=============================== ============ ============

The shift mode's worst setup path is still ``packet_op`` to the enable of
surface 8's BASE gate, and it gained 20.9 ps at SS, 10.1 ps at TT and 7.5 ps
at FF. Each of the other 33 slack items (setup, output, hold, pulse width and
period in both modes at each corner) names the same path with the same slack
as release 2.0's release run (run 42). ``files.synth`` is
release 2.1's resynthesis, which equivalence compares, so its cell count is a
new synthesis's, not the layout's. The router's own extracted timing of the
83 changed endpoints (``make timing-2.1-routed``) gives the enables' loss in
the functional mode on the routed wires: up to 15.7 ps, worst +107.4 to +92.3
ps, and ``cfg_drop`` +391.8 to +323.4 ps. Shift +146.3 to +167.9 ps. Hold at
every changed endpoint is within 0.1 ps of release 2.0's.

Release runs 42 and 43
~~~~~~~~~~~~~~~~~~~~~~

Run 42 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit c2593ea with an empty build folder (153 minutes). It rebuilt release
2.0's layout, whose views sign-off found equal to run 35's committed ones, and
release 2.1's layout byte for byte equal to run 39's. Release 2.0's configuration gave SIGNOFF PASS with 30 checks (frozen,
antenna, levels and faults not applicable), and its own checks passed.
Release 2.1's passed 30 checks and failed one, its record: ``runs/
signoff.csv`` lacked ``decode_latency_over_beats``, a goal figure that run 41
did not write because its goals check did not run. ``signoff run
signoff/texel_cache_2_1.toml --only bench,goals --record`` added it (5, as
release 2.0's), committed as 7e28c66.

Run 43 ran release 2.1's whole sign-off again with the release bars (``signoff
run signoff/texel_cache_2_1.toml -j 8 --release``) in run 42's clone and
build, checked out at 7e28c66, and ``make checks-2.1`` beside it.
It gave SIGNOFF PASS with 31 checks (antenna, levels and faults not
applicable; 50 minutes): lock, the rebuilt views of release 2.1 equal to the
committed ones, frozen (cells added, removed, resized and moved 0, nets
rerouted 21), equivalence against release 2.1's resynthesised RTL, slack as
run 41's, DRC with no judged marker (36,197 markers in rules that stock
blocks break too), LVS clean, mutants 29 of 30 and 18 of 20 control mutants
caught, lines 100% and branches 99.7%, goals and the record within 2%.
``make checks-2.1`` passed every own check: unknown outputs after reset,
scan shift through all 16 chains, SLVT 5.3%, clock insertion 218.2 ps and
skew 26.5 ps, Liberty arcs within 1.4 ps of the block, floorplan, hand-off
constraints and spares.

The committed views of release 2.1 (``handoff_2_1/``) have these SHA-256
sums; the constraints and the scan order equal release 2.0's files.

=============================== ====================================================================
File                            SHA-256
=============================== ====================================================================
``texel_cache.lef``             ``ee58aae02e6936ed51c8c282fe01ca1fc5709b6ad7098bca8330148be470a6ff``
``texel_cache_SS.lib``          ``551142d78155dd6091e42368fa6da3de4b22e8e729b4363f55372b5b734d9f7d``
``texel_cache_TT.lib``          ``cc34e8ae47c5039d6a8c47305e56c456d58d1ebc4e344a595e5485620f6f40d3``
``texel_cache_FF.lib``          ``3e6978b7ddacd423e2a019a1ad24d7d37ff038d4acc1ce05ea688ffbcd6f14b5``
``texel_cache_func.sdc``        ``e6789a18171de833d7828d0cb7cbd8d58294454ed1c4e9d4f8ee7aa1069d2dfc``
``texel_cache_shift.sdc``       ``ef737e662a291f6e336f68e34ca9fcac459fdd4f9bb3fd1a37cdd6c78f91708e``
``texel_cache_scan_chains.txt`` ``c3efe8d05b70b9264112e8ef1fa0cd77644ef0c8b4465dacbee228f3c5d2abd1``
``texel_cache_spares.txt``      ``275ee9d90d89d9585d037501d6c3b14a0d112a022202e96c7cf755fcd40603f9``
=============================== ====================================================================

Spares left
-----------

``make checks-2.1`` ran ``make check-spares SPARE_RELEASE=2.1`` on the ECO's
layout: five spares used, each with the nets on its pins, 565 left and all of
them tied and open, and the committed list of release 2.1 naming exactly the
565. Each kind's worst distance from a row site to its nearest free spare:

===== ===== =========== ===========
Kind  Left  Release 2.1 Release 2.0
===== ===== =========== ===========
inv   190   22.8 um     22.8 um
buf   38    22.5 um     22.5 um
aoi   112   22.2 um     21.2 um
oai   37    28.9 um     23.1 um
nand2 37    29.2 um     22.6 um
nor2  38    22.3 um     22.3 um
xor2  38    21.8 um     21.8 um
mux2  37    28.6 um     23.6 um
sdf   38    22.6 um     22.6 um
===== ===== =========== ===========

The OAI22, NAND2 and MUX2 kinds had one spare in cluster 27, and the sites
around it now lie beyond release 2.0's bound of 27.5 um from the next. The
figures are recorded, not held to that bound, as the specification sets for
release 2.1.

Testbench
---------

The bench patch and its cases are recorded in *Release 2.1 testbench*
(``release_2_1_bench.rst``). ``make bench-2.1`` passed lock, design, bench,
coverage and mutants on the patched copy: lines 100%, branches 99.7%, 29 of
30 mutants and 18 of 20 control mutants caught, the same verdicts as release
2.0's bench on the copy. No mutant of sign-off's draw lies in the lines that
the RTL patch adds.

The extra draw on the copy (``signoff run signoff/texel_cache_2_1.toml --seed
2 --only mutants``, 12 minutes) caught 28 of 30 mutants (one more proved
equivalent) and 19 of 20 control mutants. Its three survivors are the three of
release 2.0's extra draw, none in the changed units' new lines: 102 (the stale
check takes position 0 of quadrant 0 for an allocation) and 17 (the FIFO
macro written on the falling edge), which ``make proofs`` proves invisible on
units that the patch leaves unchanged, and 2 (the metadata lookup never takes
a line-buffer hit and reads the macro, two edges later with the same result),
which no rule bounds. Neither draw held a mutant in the lines that the RTL
patch adds.

``make mutants-2.1`` keeps six mutants of the patched lines, each caught by
one operation 3 case (*Release 2.1 testbench*). Two more were tried and left
out: the write strobe decoded on three operation bits, without bit 3 or
without bit 2, passes every run, because the ring node handshakes only
operations 1 to 3 and the upper two bits are 0 whenever a packet is applied.
The exact four-bit decode therefore rests on sign-off's equivalence against
the new RTL, not on the bench.

Not run or open
---------------

- Only one routing trial was needed, so the held-wire route's releases (a
  held net that shuts a new pin in, or leaves a violation against one) did
  not run on this patch. They ran in release 1.1's trials c to g.
- The patch's recipe names its gates and rewires by hand, by value; the
  script finds the nets, checks the result on two sets of patterns and
  leaves the formal proof to sign-off's equivalence. It does not search for a
  mapping of its own.
- The spares of kinds OAI22, NAND2 and MUX2 around cluster 27 now lie beyond
  release 2.0's bound from some sites (recorded, as the specification sets for
  release 2.1).
