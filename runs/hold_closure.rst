Hold repair at its cause
========================

Run 11 signed off with 7,612 hold buffers in 60,604 routed cells (12.6%). The
flow repaired hold to a fixed 15 ps margin on top of the specification's 10 ps
hold uncertainty, at three stages, and the cause of the count had not been
traced. Runs 12 and 13 measured where the buffers came from and how far the
flow's timing lies from sign-off's, and changed the flow at each cause.

Where the buffers were
----------------------

``scripts/hold_breakdown.tcl`` reads the DEF of each stage and follows every
chain of hold buffers forward to the pins with a timing check and back to the
port, register or SRAM that launches the path. A chain whose endpoints fall in
several classes takes the first class of the table.

==================== ====== ======= ========= ======= ============
Class (run 11)       Chains Buffers Endpoints Tree    Global route
==================== ====== ======= ========= ======= ============
Scan hop (QN to SI)  3,827  4,149   3,827     3,776   373
Register to register 127    177     145       102     75
Input port           458    742     1,736     465     277
SRAM pin             872    2,540   911       1,872   668
Scan enable          4      4       13,921    4       0
==================== ====== ======= ========= ======= ============

Eleven buffers came from setup repair at placement, and the ECO stage added
none. No chain ends at an output port or a clock gate enable, and none joins
clk and ring_clk. The port inputs are mostly ``l2_rsp_data`` into the staging
slots.

The same script then times the routed block one mode and corner a session, as
sign-off does, and takes each chain's delay out of the slack of the paths
through it. The estimate keeps the chain's wires and load, so it leans to
slack a little too high.

Endpoints that fall under 0 ps without their chain, by mode and corner, and
the buffers on chains that no endpoint needs anywhere:

==================== ======== ======== ======== ======== ========= ========
Class (run 11)       func FF  func SS  shift FF shift SS Endpoints Buffers
                                                         needing   needed
                                                         none      nowhere
==================== ======== ======== ======== ======== ========= ========
Scan hop             215      1        215      1        3,612     3,685
Register to register 7        0        7        0        138       88
Input port           636      229      636      229      1,100     323
SRAM pin             806      0        806      0        105       207
==================== ======== ======== ======== ======== ========= ========

The fast corner needs the buffers, and the two modes need the same ones: every
endpoint that fails at SS fails at FF too, scan-in hold arcs are timed in both
modes, and the clock trees are the same. The four scan enable buffers serve a
check that neither mode times, since both hold ``scan_en`` constant and only
the flow frees it. 4,307 of the 7,612 buffers sit on chains none of whose
endpoints would fall under 0 ps anywhere, most of them scan hops, which have a
median hold slack of 10.2 ps at FF without their buffer: above zero and under
the 15 ps target, so the margin bought one buffer each. Measured against
10 ps, 2,355 buffers were needed nowhere.

The chains were stitched by location after placement, before the tree
existed, so neighbours in a chain often hung on different clock leaves. That
left the scan hops short of the margin, and the SRAM pins' hold need comes from
the SRAM model itself (about 50 ps at FF).

The flow against sign-off
-------------------------

Sign-off times one mode and corner a session with that corner's Liberty only,
extracts one set of parasitics for all corners (ASAP7 has one set of rules),
gives the cut layers the platform's via resistances (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7) and reads the SDC with the SPEF in
place. The flow loads both corners in one session and extracts with the same
rules file; run 11's SPEF already gave its vias about 17.2 ohm, from the rules.

On run 11's layout, at sign-off's 200 worst FF hold endpoints of each mode,
the flow's own session (both corners, its SPEF) saw a mean of +0.56 ps more
hold slack than sign-off, +2.64 ps at most, and up to 2.9 ps less at endpoints
fed from ports, whose reference pin differs. Sign-off's session rebuilt by
hand matched it exactly, and the flow's order and free ``scan_en`` moved no
slack by more than 0.8 ps, so the small gap that remains comes from the
parasitics. The same two-corner session in OpenROAD (not the layout tool)
read up to 14 ps high, because one ``read_spef`` for two corners reduces each
net with the first corner's pin loads; ``read_spef -corner`` avoids that.

The large gap lay between the estimates and the routed block. Measured as the
flow's fast-corner hold slack less sign-off's at the 8,654 endpoints within
25 ps of failing:

==================================== ======== ======== =======
Flow timing less sign-off's          Median   99%      Most
==================================== ======== ======== =======
After the tree, placement estimates  +0.4 ps  +7.6 ps  +22.1 ps
Global route estimates               +0.5 ps  +8.4 ps  +19.4 ps
Extracted (run 12's layout, 9,128    +0.5 ps  +2.2 ps  +3.4 ps
endpoints)
==================================== ======== ======== =======

So the 15 ps margin did not cover a gap to sign-off, which is under 3 ps on
extracted wires, but the drop from estimated to extracted wires.

Changes
-------

- The chains are put in order along the tree once it is built
  (``flow/scan_reorder.tcl``). Each chain keeps its flops and its lockup latch.
  Its flops are grouped by clock leaf, the groups follow each other from south
  to north, and each group is walked in bands as before, so most hops stay on
  one leaf net. The 15 clk chains now cross 96 to 190 leaves each, and the
  scan shift check passes on all 16 chains.
- Extraction sets the cut layers to the platform's via resistances, as
  sign-off's does. The rules already gave vias these values, so this moved
  no figure measured here.
- The hold margin covers the measured gap and no more: 8.5 ps on estimated
  wires after the tree and at global route (99% of the gap to sign-off), and
  3.5 ps on extracted wires at the ECO stage (all of it). The few endpoints
  beyond the estimate margin are left to the ECO stage.
- Hold repair alone may take the platform's delay cells (``HB*xp67``), which
  serve the SRAM inputs' 50 ps of fast-corner hold with fewer cells. A delay
  cell may now be a port's first cell, and sign-off's electrical check
  accepts it.

Run 12 had the first three changes, run 13 all four. A trial that cut the
setup repair at global route to a few cells (``-few_cells``) still added 995
hold buffers there, so the resizing of that repair was not their cause and
the flow keeps it. The global-route buffers come from endpoints that the
tree-stage repair left just above 8.5 ps on placement estimates and that the
global-route estimates put just below it.

Results
-------

Sign-off slacks come from ``signoff run --only slack,electrical`` on run 12
and from the whole ``signoff run --record`` on run 13 (SIGNOFF PASS, 27
checks passed). Both runs keep the placement of run 11's flow, which the
changes do not touch.

=================================== ============== ============== ==============
Figure                              Run 11         Run 12         Run 13
=================================== ============== ============== ==============
Hold buffers                        7,612          3,727          2,479
of them delay cells                 0              0              2,377
added after the tree                6,219          2,571          1,460
added at global route               1,393          1,156          1,019
Routed cells                        60,604         56,765         55,454
Cell area                           9,845.6 um2    9,556.5 um2    9,395.5 um2
Power, workload at TT               90.0 mW        not run        89.7 mW
Hold slack, FF, func and shift      +8.0 ps        +7.8 ps        +6.5 ps
Setup slack, SS, func               +24.6 ps       +37.2 ps       +16.5 ps
Setup slack, SS, shift              +290.3 ps      +276.1 ps      +269.1 ps
Wire length                         483,912 um     not run        498,673 um
Liberty arcs, worst at SS           -4.7 ps        not built      -4.0 ps
Liberty arcs, worst at TT           -2.1 ps        not built      -2.2 ps
Liberty arcs, worst at FF           -1.8 ps        not built      -1.9 ps
=================================== ============== ============== ==============

By class, run 13's 2,479 buffers are 1,591 at SRAM inputs, 550 at input
ports, 243 on scan hops and 96 between registers. The SRAM inputs and the
ports keep most of them because their hold need comes from the SRAM model
and from the specification's zero minimum input delay, not from the flow.

Setup at SS moved from +37.2 ps on run 12 to +16.5 ps on run 13. The worst
path is the pitch multiply of the address generator in both; it holds no
delay cell, and the difference comes from the different sizing of its cone
in the two repairs.

Worst paths of run 13
---------------------

======= ====== ========= =========================================================
Mode    Corner Slack     Path
======= ====== ========= =========================================================
func    SS     +16.5 ps  ``u_address_generator.row_index_bottom[0]`` to
(setup)                  ``lookup_tile_addr[116]``: 32 stages of the pitch
                         multiply, the largest an AO332x1 at 66 ps
func    FF     +6.5 ps   ``l2_rsp_data[31]`` to ``u_sector_staging.g_slot[6]``
(hold)                   ``.slot_data[31]``: the port's load buffer and nine
                         stages, against a capture clock that arrives 27 ps
                         after the budget's reference
shift   SS     +269.1 ps ``u_ring_node.words[13]`` to the enable of a descriptor
(setup)                  clock gate, ring_clk to clk under its maximum delay
shift   FF     +6.5 ps   the same path as in func
(hold)
======= ====== ========= =========================================================

DRC markers by stock rule
-------------------------

Sign-off's DRC runs the deck on 72 of the die's 360 windows and does not
judge markers in the rules that stock blocks break too. Run 10 had markers
in 12 of those rules, run 11 in 13 and run 13 in 14.

================= ======= ======= =======
Rule              Run 10  Run 11  Run 13
================= ======= ======= =======
V4.M5.AUX.2       9,012   9,068   9,068
V5.M6.AUX.2       8,052   7,119   7,926
M1.S.2            4,939   5,069   5,107
LIG.S.4-5         4,873   4,992   4,957
V2.M3.AUX.2       4,362   4,390   4,390
M4.S.5            1,708   1,541   1,758
V6.M7.AUX.2       1,479   1,467   1,467
M5.S.5            361     324     350
LIG.LISD.S.7      112     116     116
V0.S.1            82      76      76
M4.S.3            21      46      21
M4.S.4            9       24      7
GATE.ACTIVE.S.4   0       2       2
GATE.S.1          0       0       11
================= ======= ======= =======

The rule that run 11 added, GATE.ACTIVE.S.4, has two markers, each inside the
east edge of an ``AO211x2_ASAP7_75t_SL`` that timing repair put in when it
rebuilt a cone of logic (``remap7853`` at x 38.3 um, y 42.1 um, and
``remap9090`` at x 85.8 um, y 173.6 um), where it abuts another cell. Run 13
has the same two. Its new rule, GATE.S.1, has 11 markers in one spot of the
bottom row (x 71.53 to 71.62 um, y 1.07 to 1.29 um), where a mirrored
``AO332x1_ASAP7_75t_R`` abuts an ``INVx1_ASAP7_75t_R``. Both are spacings
inside abutted kit cells, not in the routing. The DRC ran on the same 72
windows in the three runs, so a rule can appear or vanish with the cells that
fall into them, and the other 288 windows were not checked; the extra draw of
the release run checks another sample.

Liberty arcs
------------

``make check-views`` compares each port arc of the three models with the
routed block. The worst arc at SS was the setup arc of ``ring_in_valid`` on
ring_clk's rising edge in run 11 and is again in run 13.

====== ============================== ============ ============ =========
Corner Worst arc                      Run 11       Run 13       Limit
====== ============================== ============ ============ =========
SS     ``ring_in_valid`` setup        -4.7 ps      -4.0 ps      5 ps
TT     ``ring_in_valid`` setup (11),  -2.1 ps      -2.2 ps      5 ps
       ``ring_out_data[8]`` hold (13)
FF     ``ring_in_valid`` setup (11),  -1.8 ps      -1.9 ps      5 ps
       ``ring_out_data[8]`` hold (13)
====== ============================== ============ ============ =========

A negative gap means the model has less slack than the block. On run 11 the
model of the ``ring_in_valid`` setup arc lay 4.66 to 4.73 ps above the block's
at seven pairs of clock and data slew from 0 to 80 ps. The views are written
with no driver on the ports, so both slews are 0 ps, a table point, and no
interpolation is involved. Views written with the port budgets counted from
the clock port are the same file, so the clock reference is not the cause.
With every derate at 1 the gap stays 4.64 ps, and in the view session the
layout tool times the block's worst path within 0.3 ps of OpenSTA, so neither
the derates nor the hook's timer setting is the cause either.

The offset comes from the layout tool's model writer. With all but one
endpoint of the port disabled, it wrote arcs 4.16 ps above the block for
``words[37]``, 4.01 ps for ``count[0]`` and 0.03 ps for ``request``, and with
all 53 endpoints an arc above each single one, so it does not take the largest
endpoint arc as it stands. The writer takes no index points or other setting
that removes the offset, and OpenSTA's own writer is no substitute (it writes
scalar values without the derates). The offset is pessimistic and lies within
the specification's 5 ps at every corner, so the views stand. The comparison
now names the port and check of its worst arc, so the margin can be watched on
each layout; whether the writer's offset can be removed is open.

What was not done
-----------------

The per-class timing without each chain was measured on run 11 only. The
slack without a chain keeps the chain's wires, and no layout without the
buffers was routed to confirm it. The gap figures rest on run 11's and run
12's layouts; run 13 was not measured again. The smallest set of buffers that
meets a given target was not sought, and the reason inside the model writer
for its offset is not known.
