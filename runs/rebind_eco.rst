Rebind ECO
==========

Release 1.1 changes one rule of release 1.0: a ring write to BASE, META or
CLEAR drops only the lines that its surface allocated, and every metadata
entry, while a SIZE or PITCH write drops nothing (*Boomslang-TXC texel
cache*, section *Release 1.1: invalidation by surface*). The change was made
as a functional ECO on release 1.0's routed database, the layout that
``make`` rebuilds byte for byte from the frozen RTL.

Change
------

The RTL change is ``eco/rebind_rtl.patch``: ``config_registers`` pulses
``cfg_invalidate`` only for an invalidate packet and the ring reset's flush,
and ``cfg_drop`` with the surface number for a BASE, META or CLEAR write; the
tag array records each line's owner at allocation (4 bits for each of 64
lines) and clears the lines of the dropped surface; the metadata cache clears
its valid bits on either pulse. ``make rebind-src`` applies it, and the bench
patch, to a copy of the sources.

The ECO runs in four steps, all from ``make rebind-layout``:

1. The patched RTL goes through the same synthesis as release 1.0.
2. ``eco/netlist_patch.py`` simulates the routed netlist and the new
   synthesis on the same random register states, inputs and SRAM outputs
   (12,288 patterns at densities of ones of 1/4, 1/2 and 3/4, scan enable
   at 0) and compares every register's next state. It finds the 193
   changed registers (``cfg_invalidate``, 64 ``line_present``, 64
   ``line_filled``, 64 metadata valid bits) and the 261 new ones (256 line
   owners, ``cfg_drop`` and four bits of ``cfg_drop_surface``), and copies
   the new synthesis's fan-in cone of each, stopping at every net whose
   value equals a net the routed netlist has. Of several start nets with
   one value it reuses the one with the fewest loads, never one behind hold
   delay cells or one that only feeds scan inputs. 1,115 gates are copied.
3. ``eco/rebind_edit.tcl``, in the router's session on the routed database,
   makes the edits, removes the 327 gates and hold buffers that fed only
   the old next states, and places the new cells at the mean of the cells
   they connect to, each new register at a register of its line, then
   legalizes them with every start cell locked. Each new register takes the
   clock leaf that clocks most of its line's registers, so the tree is
   unchanged but for four sinks on each of those leaves. Start nets that
   gain eight or more new loads feed them through buffers of their own
   (36). Each new register joins a chain right behind a register of its own
   leaf where that chain has room, and drives the hop that register drove,
   hold buffers included; every chain of ``clk`` ends with 930 or 931
   registers and its lockup latch.
4. ``eco/rebind.tcl`` repairs timing and hold on estimated wires with every
   start cell marked untouchable, so repair only sizes new cells and adds
   buffers, then routes the touched nets with every other net held: their
   wires become special wiring, which the router takes as fixed, and are
   given back after routing. Where a held wire shuts a new pin in, or a
   violation is left against one after a short route, the held nets involved
   are released to the router. The routed block is then timed on extracted
   wires, and a miss of the margins would be mended by cells on new nets
   only, routed the same way (not needed on the final layout: hold +5.1 ps,
   setup +14.0 ps in the router's own timing).

The frozen table (``signoff/texel_cache_rebind.frozen.toml``, written by
``make rebind-frozen-commit``) keeps ports, pins, pin order, outline and
placement, with the 327 removed start cells as its exceptions.

Trials
------

Each trial is a whole ECO run on the same start; the goals (cells added at
most 2,000, none moved, nets rerouted at most 3,100) were committed before
the first. Nets rerouted are sign-off's frozen figure, except the one marked
\*, which is an own count from the two DEFs (new nets, changed wiring and
removed nets; on trial e it came within 2 of sign-off's).

===== ============================================= ===== ======== ========== ==============================
Trial Change                                        Cells Nets     Flow setup Result
                                                    added rerouted / hold ps
===== ============================================= ===== ======== ========== ==============================
a     plain incremental route                       1,966 3,500    +11.8 /    nets over the goal: the router
                                                                   +4.0       moved neighbours
b     other wiring held                             --    --       --         stopped: 19 new pins shut in
                                                                              by held wires
c     shut-in pins and left violations release      1,966 3,267    +8.5 /     over the goal; every owner
      held nets                                                    +2.7       register on one clock leaf
                                                                              (291 sinks)
d     line's own leaf, hop kept behind the anchor   1,815 3,239 *  +14.2 /    over the goal; start paths
                                                                   +5.4       slowed by new loads on their
                                                                              most loaded copies
e     least-loaded reuse, taps                      1,723 3,056    +12.8 /    sign-off hold -1.5 ps at one
                                                                   +0.6       new scan hop across leaves
f     last repair on extracted wires, margin 3.5 ps 1,927 --       +12.8 /    200 hold cells on paths that
                                                                   +9.2       already met; not used
g     chains chosen by leaf first, last repair on   1,729 3,046    +14.0 /    this layout
      new nets only                                                +5.1
===== ============================================= ===== ======== ========== ==============================

Sign-off
--------

The whole sign-off run with ``--record`` on trial g's layout
(``signoff run signoff/texel_cache_rebind.toml -j 8 --record``, started at
commit cb8a331) gave SIGNOFF PASS with 30 checks, the frozen table, the
rebuilt views and the goals among them, and wrote the configuration's rows
of ``signoff.csv`` (commit 1240ca2). The bench patch of cb8a331 was a draft;
the final one (commit 12f4038) adds two reads and a check to the new runs,
and was applied to the patched copy while that run was past its bench check,
so its gate simulation and mutant runs may have read either. The release run
reads only the final one. Release 1.0's configuration, run whole in the same
tree at commit 8a9d211 before it, gave SIGNOFF PASS with 30 checks, the
record within 2% among them.

===================================== ============ ============ =====================
Figure                                Release 1.0  Release 1.1  Source
===================================== ============ ============ =====================
Setup slack, SS, func                 +16.5 ps     +23.9 ps     sign-off slack
Setup slack, SS, shift                +269.1 ps    +253.5 ps    sign-off slack
Hold slack, FF, func and shift        +6.5 ps      +6.7 ps      sign-off slack
Placed cells                          55,518       56,920       sign-off placement
Cell area                             9,395.5 um2  9,603.6 um2  sign-off placement
Registers                             13,753       14,014       sign-off size
Wire length                           498,673 um   532,920 um   sign-off routing
Power, TT, workload                   89.7 mW      90.2 mW      sign-off power
IR drop                               1.27%        1.27%        sign-off ir
Clock insertion, SS (mean arrival)    194.7 ps     199.3 ps     sign-off clocks
Clock skew                            24.6 ps      26.6 ps      sign-off clocks
Clock insertion, latest sink          213.1 ps     217.6 ps     ``make check-clock``
Clock skew (own check)                23.4 ps      23.5 ps      ``make check-clock``
Liberty arcs, worst (SS, TT, FF)      -4.0, -2.2,  -4.0, -2.2,  ``make check-views``
                                      -1.9 ps      -1.9 ps
SLVT share                            2.2%         2.8%         ``make check-slvt``
Rebind figure (texels per kcycle)     3,218        3,972        rebind run; 1.0 with
                                                                ``+invalidate_all``
Hit throughput, latency, decode       4000, 10,    4000, 10,    bench
                                      13           13
Mutants caught (all, control)         29/30, 18/20 29/30, 18/20 sign-off mutants
Coverage (lines, branches)            99.7, 99.3%  99.8, 99.3%  sign-off coverage
DRC judged markers                    0            0            sign-off drc
===================================== ============ ============ =====================

Release 1.0's column is run 13's record (``signoff.csv``) and the run of
8a9d211, which equal it; its rebind figure is ``make rebind-figure-1.0``
on release 1.0's RTL with the final bench patch. Setup at SS got better
because the old next-state logic of ``line_present`` and ``line_filled``,
which ended release 1.0's worst paths, was swept and replaced.

The goals against their figures:

============================== ======== ========
Goal                           Bound    Measured
============================== ======== ========
bench_rebind_texels_per_kcycle >= 3,950 3,972
cells_added                    <= 2,000 1,729
cells_moved                    0        0
nets_rerouted                  <= 3,100 3,046
============================== ======== ========

The rebind run loses exactly 14 edges of hits to each of the 50 packets in
its window, the drain and the apply handshake, and makes no L2 request; on
release 1.0's RTL each packet costs 391 edges and the window makes 2,636 L2
requests (bench traces).

Own checks on the changed layout (``make rebind-checks``): no unknown control
output after reset on the patched RTL and the routed netlist, with a CLEAR
write among the packets; all 16 chains shift (930 or 931 registers on each
chain of ``clk``, 58 on ``ring_clk``); SLVT 2.8%; clock insertion 217.6 ps
and skew 23.5 ps; every Liberty arc within 5 ps; the floorplan check; both
hand-off SDCs read with no error. The netlist change was proved equal to the
patched synthesis by sign-off's equivalence check.

The surfaces run's cases for findings E5, E7 and E8 were seen to fail on bad
input, in simulator runs of the surfaces run alone. On release 1.0's RTL
without ``+invalidate_all`` the E5 and E8 cases failed (12 errors among 75,
with ``+error_limit=1000``), and with ``+invalidate_all`` the run passed. On
release 1.1's RTL, ``+skip_contract`` leaves out the CLEAR writes to the
narrowed and the retired surface, and the run failed with 10 errors (the
readers hit on the stale lines and returned the image from before the
rewrite). A copy of the RTL that applies a packet one edge after
``req_ready`` falls failed the E7 case. The E7 case passes on release 1.0's
RTL, whose apply edge is the same.

Not checked: DRC on the windows that the sample leaves out (72 of 360 read).
The bench's surfaces run follows the corrected memory rule through a rewrite
(finding E5) with CLEAR writes only; BASE, META and an invalidate as the
contract's write are not run through a rewrite.

Release run
-----------

A clone of commit cb8a331 built both layouts from an empty build folder,
release 1.0's and release 1.1's, and was brought forward to commit 1240ca2,
whose changes since reach neither layout (the final bench patch, the record
and documents). Its DEF, routed netlist and SPEF of release 1.1 equal this
tree's, and release 1.0's netlist and SPEF equal release 1.0's record.
``make signoff SIGNOFF_ARGS=--release`` there then ran for 78.7 minutes:

- Release 1.0's configuration: SIGNOFF PASS under the release bars, 30
  checks, the lock, the rebuilt views (7 of 7) and the record (20 of 20)
  among them.
- The rebind configuration: SIGNOFF FAIL, 30 checks passed and one failed,
  ``rebuilt``: ``make signoff`` never built ``build/rebind/frozen.toml``, the
  file that the committed frozen table is compared with. Every other check
  passed under the release bars, the frozen table, the goals and the record
  (21 of 21) among them, with the same figures as run 15.

Commit 33459a2 makes ``make rebind-handoff``, and so ``make signoff``, build
the frozen table. In the same clone, brought forward to it, the table came
out equal to the committed one and ``signoff run
signoff/texel_cache_rebind.toml --only rebuilt`` passed 8 of 8. The own
checks that ``make signoff`` runs after the two sign-off runs then ran there
on both layouts and all passed: on release 1.0's the unknown outputs, the
16 chains, SLVT, the monitor on all ten runs, the bench with a second compare
stage, clock insertion 213.1 ps and skew 23.4 ps, the views, the floorplan
and both hand-off SDCs; on release 1.1's the same less the monitor and the
second compare stage, with insertion 217.6 ps and skew 23.5 ps.

Run 17 is the whole release run of commit e8a7066, in a clean clone built
from an empty folder: ``make signoff SIGNOFF_ARGS=--release`` ended with exit
code 0 after 117.8 minutes. Release 1.0's configuration gave SIGNOFF PASS
with 30 checks and the rebind configuration SIGNOFF PASS with 31, the frozen
table (6 of 6), the rebuilt views and frozen table (8 of 8), the goals (9 of
9) and the record (21 of 21) among them. The own checks then passed on both
layouts, with no failure in the log::

  SIGNOFF PASS texel_cache: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS texel_cache_rebind: 31 passed; not applicable: antenna, levels, faults
  PASS slvt_share: 1202 of 55518 cells are SLVT (2.2%), at most 32%
  PASS insertion: 213.1 ps
  PASS skew: 23.4 ps
  PASS slvt_share: 1586 of 56920 cells are SLVT (2.8%), at most 32%
  PASS insertion: 217.6 ps
  PASS skew: 23.5 ps

The figures equal run 15's (setup +23.9 ps, hold +6.7 ps, 3,972 texels per
kcycle), release 1.0's hand-off netlist and SPEF are run 13's (2afb05ce...,
d71adf72...), and the changed layout's DEF is this tree's (d2ef25aa...).

Run 18 repeats it at commit 39e3208, which adds the bench cases for findings
E5, E7 and E8, in another clean clone from an empty folder: exit code 0 after
130.8 minutes, beside a CI run at the lowest priority. Both configurations
gave SIGNOFF PASS under the release bars (30 and 31 checks, the rebind
configuration's bench 16 of 16, mutants 29 of 30 and 18 of 20 in both), every
own check passed on both layouts, and the figures, the three checksums above,
insertion (213.1 and 217.6 ps) and skew (23.4 and 23.5 ps) came out as in
run 17.
