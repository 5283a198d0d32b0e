Release history
===============

``texel_cache`` was first built for the GPU's 1.1 GHz bin, with ``clk`` at
909 ps. Releases 1.0 and 1.1 are that block, and release 2.0 is release 1.1's
function at 800 ps (*Boomslang-TXC texel cache*, section *Release 2.0: the
1.25 GHz grade*). Each earlier release is a commit that holds its own copy of
the 1.1 GHz limits, its hand-off views and its sign-off configuration, and
rebuilds from that commit alone (see *Rebuilding an earlier release*).

======= ======= ====== ====================== ===========================================
Release Commit  Clock  Layout and sign-off    Run records
======= ======= ====== ====================== ===========================================
1.0     f37a5bf 909 ps run 13, release run 14 *Hold repair at its cause*, *Release 1.0*
1.1     39e3208 909 ps run 15, release run 18 *Rebind ECO*
======= ======= ====== ====================== ===========================================

Release 1.0 drops every cached tile on each applied ring write. Release 1.1 is
the same routed block with one change made as an ECO on it, by which a write
to BASE, META or CLEAR drops only its own surface's tiles. Release 2.0 carries
that change in its RTL.

Release 1.0
-----------

The table gives release 1.0's figures at 909 ps. They come from run 13, the
routed layout that the flow of commit a2ef7c2 builds from the frozen RTL
(``DECODE_TEXELS`` 8), from the whole sign-off run with ``--record`` on it
(``runs/signoff.csv`` of the release commit), and from the project's own
checks on the same layout. Timing and power that touch the SRAMs rest on the
typical-only SRAM views and are estimates.

===================================== ========================== ================================ =========================================
Target (the specification's)          Limit                      Measured                         Source
===================================== ========================== ================================ =========================================
Core clock                            909 ps at SS with OCV      setup slack +16.5 ps             sign-off slack, func and shift, SS/TT/FF
Hold, SS and FF                       10 ps uncertainty          hold slack +6.5 ps (FF)          sign-off slack
Ring clock                            5 ns, asynchronous         met                              sign-off slack, crossings
Port budgets                          request 320 ps, response   met                              sign-off sdc and slack
                                      365 ps, L2 500 ps, ring
                                      2.5 ns
Clock insertion                       at most 350 ps             201 ps mean, 213 ps worst sink   sign-off clocks; ``make check-clock``
Clock skew                            within 80 ps               23 ps                            sign-off clocks; ``make check-clock``
SLVT share                            at most 32% of cells       2.2%                             ``make check-slvt``
Utilization over the L                53%                        52.9% placed, 54.0% routed       ``make check-floorplan``, sign-off
                                                                                                  placement
Outline                               L, 1.6 by 1, notch a third 145.8 by 233.28 um, 34,012 um2   sign-off goals, ``make check-floorplan``
                                      by a quarter               box
Routing layers                        M1 to M7                   M2 to M7 used                    sign-off routing
Static IR drop                        2% per rail                1.27%                            sign-off ir
Liberty arcs against the routed block within 5 ps                -4.0, -2.2, -1.9 ps (SS, TT, FF) ``make check-views``
North and south pins                  same x, within one track   met                              ``make check-floorplan``
Hit throughput                        4000 texels per kcycle     4000                             testbench, workload run
Hit latency                           at most 14 cycles          10                               testbench, all runs
Decode latency                        7 cycles + 1 per beat      5 + 8 beats                      testbench
Size                                  about 50,000 placed cells  52,768 placed, 55,454 routed     flow figures, sign-off
DRC and LVS                           no class beyond a stock    0 judged markers, LVS clean      sign-off drc, lvs
                                      block's
Power                                 not bounded                89.7 mW at TT on the workload    sign-off power
===================================== ========================== ================================ =========================================

Sign-off
~~~~~~~~

The whole ``signoff run --record`` on run 13's layout (flow of commit
a2ef7c2) gave SIGNOFF PASS with 27 checks, the locked outline goal among
them, and every own check passed on the same layout.

Release 1.0 is commit f37a5bf. In a clean clone of it, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt run 13's layout byte for byte and gave
SIGNOFF PASS under the release bars with 30 checks, the committed views equal
to the rebuilt ones and the record within 2%. Every own check and ``make
proofs`` passed, and every figure in the table equals that run's. The run
record *Release 1.0* (``runs/release_1_0.rst``) gives the view checksums.

The extra draw of mutants and DRC windows with another seed found no judged
DRC marker and five new surviving mutants. Two of them now fail new bench cases
(commit 762d2ef), and three change no port behaviour, for the reasons given in
the same record.

Hold repair
~~~~~~~~~~~

Hold repair was traced to its causes in the run record *Hold repair at its
cause* (``runs/hold_closure.rst``). Scan chains are put in order along the
clock tree, extraction gives vias the platform's resistances as sign-off does,
and hold repair may take delay cells for the SRAM inputs. The hold margins
cover the measured gap to sign-off (8.5 ps on estimated wires, 3.5 ps
extracted) in place of 15 ps. Hold buffers fell from 7,612 to 2,479 and routed
cells from 60,604 to 55,454, at +6.5 ps hold and +16.5 ps setup in sign-off's
timing.

Hand-off views
~~~~~~~~~~~~~~

Release 1.0's hand-off views are committed in ``handoff/`` of its commit: the
LEF, the Liberty models at SS, TT and FF, an SDC per mode that needs no file
of the build machine, and the scan order. Sign-off proved them equal to the
rebuilt ones.

Release 1.1: the rebind ECO
---------------------------

In commit 39e3208 the RTL change is ``eco/rebind_rtl.patch`` and the bench
change is ``eco/rebind_bench.patch``. ``make rebind-src`` applies both to a
copy of the frozen sources, which is synthesized as release 1.0 is. The
netlist change is derived from that synthesis (``eco/netlist_patch.py``) and
made on release 1.0's routed database (``eco/rebind.tcl``) under these rules:

- new cells are placed beside their logic, and every start cell is locked
- new registers go on their line's clock leaf and into the existing chains
- the changed nets are routed with every other net held
- repair uses new cells only

``signoff/texel_cache_rebind.toml`` signs the change off with a frozen table
and goals of its own, set before the first ECO run. The frozen table starts
from release 1.0's routed layout as make builds it, keeps the ports, pins, pin
order, outline and placement, and takes the 327 dead gates that were removed as
its exceptions.

The ECO's figures are from run 15, the whole ``signoff run --record`` on the
changed layout of commit 1240ca2, and from the own checks on it. The run record
*Rebind ECO* (``runs/rebind_eco.rst``) gives the trials and a before-and-after
table.

============================================================ =============== ======================================
ECO target (goal of the rebind configuration)                Bound           Run 15
============================================================ =============== ======================================
Rebind throughput, ``FIGURE bench_rebind_texels_per_kcycle`` at least 3,950  3,972 (release 1.0's RTL: 3,218)
Cells added                                                  at most 2,000   1,729
Start cells moved                                            none            none (327 removed, none resized)
Nets rerouted                                                at most 3,100   3,046
============================================================ =============== ======================================

Every target of release 1.0's table holds for release 1.1 too. The figures
that differ are the following.

====================================== ============================== ======================================
Figure                                 Release 1.0 (run 13)           Release 1.1 (run 15)
====================================== ============================== ======================================
Setup slack, sign-off                  +16.5 ps                       +23.9 ps
Hold slack, sign-off, FF               +6.5 ps                        +6.7 ps
Power at TT                            89.7 mW                        90.2 mW
Clock insertion                        201 ps mean, 213 ps worst sink 199.3 ps mean, 217.6 ps latest sink
Clock skew                             23 ps                          26.6 ps (sign-off), 23.5 ps (own
                                                                      check)
SLVT share                             2.2%                           2.8%
Size                                   52,768 placed, 55,454 routed   56,920 placed
====================================== ============================== ======================================

The IR drop (1.27%), the Liberty arcs (-4.0, -2.2 and -1.9 ps), the outline,
the pins, the hit and decode latencies and the hit throughput are those of
release 1.0. Sign-off's mutant check caught 29 of 30 mutants and 18 of 20 control
mutants.

Release run
~~~~~~~~~~~

Release 1.1 is commit 39e3208. In a clean clone of it, built from an empty
folder, ``make signoff SIGNOFF_ARGS=--release`` (run 18, 131 minutes) gave
SIGNOFF PASS for both configurations under the release bars. Release 1.0's
configuration passed 30 checks, and the rebind configuration 31, with the
frozen table, the goals, the rebuilt views and the record among them. Every
own check passed on both layouts, and release 1.0's hand-off netlist and SPEF
came out equal to run 13's (*Rebind ECO*, section *Release run*). Run 17, the
same at commit e8a7066 before the bench cases for findings E5, E7 and E8 were
added, passed as well. Run 15 set the rebind configuration's record.

Release 1.1's hand-off views are in ``handoff_1_1/`` of its commit. The design
review of the changed plan (findings E1 to E9) is in *Design review*.

Continuous integration
----------------------

At release 1.1, CI ran the lock, design, testbench, coverage and mutant checks
of both configurations, the flow through placement with equivalence, the early
sign-off run and the project's own checks, each with its bad-input test. On a
clean clone of commit 103f0bb with an empty HOME it passed all 10 steps in
1,167 s, against its aim of 20 minutes, at the lowest priority while a release
run shared the machine. Release 1.0's CI took 590 to 700 s.

Rebuilding an earlier release
-----------------------------

Check the release commit out as a worktree inside ``build/``, link a
``build/`` folder of its own, and run ``make signoff`` there, for example
after ``git worktree add build/release-1.1 39e3208``. A worktree beside the
main checkout must not be used, because its lock check would compare it with
release 2.0's lock. The release runs above used ``make signoff
SIGNOFF_ARGS=--release`` for the release bars, with ``build`` linked to an
empty folder.

Weaknesses of releases 1.0 and 1.1
----------------------------------

At release 1.1 ``signoff/pending`` was empty. The weaknesses below were known
then, and none of them failed a check. Those that concern the same function
still apply to release 2.0.

Ring contract and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under release 1.1's contract at the ring, memory rewritten under a tile needs a
BASE, META or CLEAR write to every surface that has read the tile since the
last invalidate (narrowed, moved and retired surfaces included), or an
invalidate. Surfaces over the same tiles must change their descriptors
together. The bench follows that rule through a rewrite (finding E5) with
CLEAR writes only, not with BASE, META or an invalidate.

The bench finds the edge at which a packet is applied (finding E7) from
``req_ready`` by a search over trials, since the distance from the ring to the
core moves with the phase of the two clocks.

The bench's scoreboard keeps every surface that could own a line, not the exact
owner, and checks a shared line's texels against the owner's descriptor only
in one directed case. A ring-reset flush and a write applied at the same edge
were seen to drop everything once, with an internal probe, not at the ports.

The testbench does not check the order of sectors within one fill.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants of sign-off's mutant check survive, with 29 of 30 mutants and 18
of 20 control mutants caught. Sign-off still counts all three as survivors.

- Mutants 106 and 108 load the metadata cache's address or way register in
  every state. ``make proofs`` proves by induction that the cache's results,
  fetch requests and RAM accesses stay the same, with both resets low at the
  start, equal power-up values and scan off.
- Mutant 10 inverts the clock of surface 4's BASE clock gate. The proof shows
  that every footprint takes the same BASE while ``ring_rst_n`` stays high.
  Across a ring reset a footprint in flight sees the change, with texels that
  the interface leaves unspecified, so no test can catch it.

The extra draw (``--seed 2``) left three more survivors. Two are proved
invisible at their unit's ports by ``make proofs``: a stale check without its
history bit, and the hit FIFO written on the falling edge. All five proofs and
their five bad-input runs passed at commit e8a7066 (``make proofs
proofs-catches``, 62 minutes). The third is a metadata lookup that reads the
macro instead of the line buffer, two edges slower with the same result. No
rule fixes that latency, so no port test or proof can catch it.

Function and performance
~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 every applied ring write invalidates the whole cache, even one
that leaves every cached tile valid. A rebind of another surface every 10,000
cycles costs the hit stream about a fifth of its throughput (3,218 texels per
kcycle). Release 1.1 removes that cost (3,972).

Rule R1 (a compressed tile's last sector waits for every earlier fill's last
write) serializes compressed misses, at about one L2 round trip plus decode
each. The requirements bound only latency, so this costs miss throughput that
no target measures.

Scan and equivalence
~~~~~~~~~~~~~~~~~~~~

In functional mode ``scan_out`` follows chain-end registers without reset, so
it can be unknown after reset. The next copy's ``scan_in`` reaches only scan
inputs. The unknown-output check watches the four functional control outputs
only.

Equivalence checking runs with scan held off, and with the pulse rule off
because there are two clocks, so glitches and crossings are left to the
crossing check and the testbench. Sign-off's RTL comparison rests 34 of 42,469
points of the address generator's pitch multiply on random cycles.

Views and sign-off sampling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM views are typical only, and the SRAMs are empty cells in the GDS. The
LEF is a rectangle, because the kit's technology LEF defines no overlap layer,
so the notch is the integrator's to keep clear. The GDS carries the L on the
kit's boundary layer.

The Liberty arcs are within 1.0 ps of the 5 ps limit at SS (-4.0 ps, the setup
arc of ``ring_in_valid``). Read one corner a session, the hand-off SDCs give
slacks up to 2.2 ps apart from sign-off's, whose reference register differs by
corner.

Sign-off's DRC reads 72 of the die's 360 windows, and the release run's extra
draw read another sample.
