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
