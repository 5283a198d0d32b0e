Release 2.0: closure and release
================================

The L2 input window
-------------------

Run 27 signed run 26's layout off at +1.4 ps of setup at SS, on L2 data bits
into the metadata line buffer and the staging slots. ``make l2-window``
lists every register that an L2 input reaches: its slack, the delay of the
hold cells on its path, the slack without them, the reference register's and
the capture register's clock arrival against the mean, and the distance from
the pin. Two of the five bits it lists, on run 26's layout in the flow's
extraction, one corner a session (delays in ps, distance in um):

================ ================== ====== ====== ======= ======== ====== ======= ======== =====
Port             Register           SS     Cells  Without FF hold  Cells  Without Capture  Pin
                                    setup  at SS  cells   slack    at FF  cells   at FF    to reg
================ ================== ====== ====== ======= ======== ====== ======= ======== =====
l2_rsp_data[82]  staging slot 0     +3.0   154.2  +157.1  +43.5    66.8   -23.3   +15.2    92.7
l2_rsp_data[82]  staging slot 1     +32.1  99.9   +132.0  +32.0    39.1   -7.1    +11.0    92.0
l2_rsp_data[82]  line buffer        +17.6  99.9   +117.6  +41.7    39.1   +2.6    +10.8    93.3
l2_rsp_data[245] staging slot 1     +3.9   136.4  +140.3  +41.7    55.3   -13.6   +9.9     15.1
l2_rsp_data[245] staging slot 0     +13.3  136.4  +149.7  +34.9    55.3   -20.4   +15.9    13.5
l2_rsp_data[245] line buffer        +25.8  103.8  +129.6  +29.5    43.7   -14.2   +18.6    51.2
================ ================== ====== ====== ======= ======== ====== ======= ======== =====

The reference register stood 10.4 ps early at FF and the capture registers 8
to 19 ps late, so hold asked for at most 23.3 ps of delay on these paths, and
the cells gave 39 to 67 ps, +29 to +44 ps of hold at FF. The flow's reading of
the worst register, +3.0 ps at SS, is sign-off's +2.7 ps in run 27. Each bit carried
three delay cells on the port net ahead of the fan-out (each drove one pin)
and one on a branch, so every register paid for the worst one, and the cells
cost 2.3 to 2.6 times their FF delay at SS. The stage logs showed where the
cells came from: the clock tree stage put 310 behind the L2 inputs, global
routing 397 more, and the ECO stage 64, although the routed block met hold
there. The ECO log read "312 endpoints meet hold too narrowly for coupling and
variation. They are padded": the router pads endpoints that already meet the
margin, at every stage. The estimates before routing also read the data
paths of these nets slower than extraction did, so cells placed then were not
the ones that hold needed.

Fixes, cheapest first, each on a full layout from the same netlist (setup is
the worst L2 input path at SS in the flow's extraction, one corner a session,
except where sign-off is named):

===== ======================================================== ========== ========= ======== ===========
Run   Change                                                   L2 setup   Hold      Behind   All hold
                                                               at SS      cells     L2 pins  buffers
===== ======================================================== ========== ========= ======== ===========
26    first full pass                                          +3.0       3 to 4    771      2,519
29    budgets per corner; L2 hold repaired once, in the ECO    -2.5       1 to 2    484      2,065
      stage on extracted wires
30    and x4 port buffers on the L2 inputs, response strip     -3.2       2 to 3    536      2,224
31    (ECO trial) delay ahead of the fan-out, from the          -4.3       3 to 4    667      2,222
      extracted slack; the router padded 989 endpoints with
      395 more cells
32    no padding, gate inputs timed as OpenSTA times them,     +6.5       1 to 2    207      1,160
      delay cells beside the port net's loads                  (sign-off
                                                               +1.8)
33    run 32 without the response strip                        -0.0       1 to 2    222      1,129
34    run 32 with 20 ps of setup in hand on the L2 inputs      +26.2      1 to 2    189      1,100
      during repair
===== ======================================================== ========== ========= ======== ===========

Run 32's correlation with sign-off (below) set the margins of the release
layout: 25 ps of setup in hand on the L2 inputs during repair, for the aim of
15 ps and the 6.3 ps by which the flow read them better than sign-off, and a
hold margin of 8 ps for the delay cells on the L2 inputs, for the ECO
margin of 3.5 ps, the 3.3 ps by which the flow read their hold better, and
about a picosecond that rerouting took.

Run 35, the release layout, carries the same flow with these margins. In
sign-off's timing (an ``--only slack,electrical`` run on it) every L2 input
path has at least +18.4 ps of setup at SS, against +1.4 ps on run 26:

===================== ========== ========== ==========
L2 port group         Budget     Setup, SS  Hold, FF
===================== ========== ========== ==========
``l2_rsp_data``       500 ps in  +18.4      +5.9
``l2_rsp_valid``      500 ps in  +32.2      +15.5
``l2_req_credit``     500 ps in  +80.2      +14.2
``l2_req_valid``      500 ps out +93.7      +62.5
``l2_req_addr``       500 ps out +74.0      +52.2
===================== ========== ========== ==========

314 hold buffers stand behind the 257 L2 response inputs, 1,276 in the whole
block (run 26: 771 and 2,519; release 1.0: 550 behind all inputs). The worst
L2 paths now end in the metadata line buffer, 50 to 110 um from the pins in
the north band, where the wire and one gate after the port buffer set the
delay. The landing register at the pins was not needed.

Flow timing against sign-off
----------------------------

The flow times both corners in one session. The port budgets count from the
register nearest the mean clock arrival, and with both corners loaded the
constraints took one register for both, a few picoseconds from the mean at
either corner. The flow now takes, after the tree, the register nearest the
mean at the slow corner for every setup budget and the one at the fast corner
for every hold budget, the registers that sign-off takes one corner a session
(``read_budgets`` in ``flow/setup.tcl``). On run 26's layout this moved the
scan lockup ports from -3.4 to -0.7 ps in the flow's timing, and an L2 path
from +0.3 to +3.0 ps.

The twenty worst endpoints of each, on run 35's layout (``make correlation``,
sign-off's ``--only slack,electrical`` run; an excerpt, slack in ps):

=================================================== ====== ======== ========
Setup at SS                                         Flow   Sign-off Flow -
                                                                    sign-off
=================================================== ====== ======== ========
``u_metadata_cache.line_buffer[36]``                +27.5  +18.4    +9.1
``u_metadata_cache.line_buffer[97]``                +27.7  +18.9    +8.7
``u_metadata_cache.line_buffer[69]``                +29.2  +23.0    +6.2
``scan_out[1]``                                     -5.9   +23.2    -29.1
``scan_out[6]``                                     -5.3   +23.7    -29.0
``u_bank_reader.waiting[1]``                        +24.8  +30.8    -6.0
=================================================== ====== ======== ========

=================================================== ====== ======== ========
Hold at FF                                          Flow   Sign-off Flow -
                                                                    sign-off
=================================================== ====== ======== ========
``u_texel_banks.u_bank_3.u_macro/addr_in[3]``       +4.8   +3.6     +1.2
``u_metadata_cache.u_ram.u_macro/wd_in[23]``        +9.2   +5.5     +3.7
``u_sector_staging.g_slot[3].slot_data[17]``        +9.3   +5.9     +3.3
``u_sector_staging.g_slot[4].slot_data[92]``        +7.5   +7.3     +0.2
``u_sector_staging.g_slot[4].slot_data[28]``        +8.3   +8.8     -0.5
=================================================== ====== ======== ========

Over the twenty worst of each, hold agrees within -0.5 to +3.7 ps and setup
between registers within -6.0 to +9.1 ps, where the differences that remain
have two causes:

- Extraction. Sign-off extracts the layout afresh and reads the long L2 nets
  to the metadata line buffer heavier. With sign-off's SPEF read into the
  flow's own timing on run 32's layout, ``line_buffer[96]`` fell from +8.2 to
  +0.9 ps, against sign-off's +1.8 ps. The flow's margins on the L2 inputs
  allow for this gap.
- Output budgets. The router's timer counts an output port's budget from the
  reference register's early clock arrival plus the common path credit,
  where sign-off's timer counts it from the register's late arrival. On run
  26's layout with sign-off's SPEF, both timers took the same reference
  register for ``scan_out[11]``: the router's read the capture at 196.95 +
  14.37 ps and +5.3 ps of slack, sign-off's at 232.25 ps and +26.3 ps. Every
  output port is therefore read 21 ps or more worse in the flow, and the
  fifteen scan lockup ports, which sign-off reads at +23 ps, stay at about
  -6 ps in the flow's timing. The ECO stage tries them each run and leaves
  them, and no output port fails at sign-off. This is a difference between
  the two timers on the same constraints, and no flow setting in OpenROAD's
  commands removes it.

Response registers by their pins
--------------------------------

Finding G6: the response register and its skid stood in the bank channel, 70
to 90 um from the west response pins. The 149 cells that the response ports
reach (the response register, its valid bit, the skid count, the taken flag
and the response clock gate) now stand in a 6 um strip along the west edge
over the span of the response pins, an inclusive placement region set before
global placement (``flow/place.tcl``). The skid entries stay by the crossbar,
whose path into the response register has a whole cycle. Sign-off slack at SS
(setup; the flow's own reading in parentheses, which counts output budgets
21 ps or more worse):

================================= =============== ================ ================
Ports                             Run 26, no      Run 33, no       Run 35, strip
                                  strip (run 27)  strip (flow)     (run 36)
================================= =============== ================ ================
``rsp_texel``, ``rsp_tag``,       +144.3          (+104.1)         +168.0 (+139.1)
``rsp_valid`` outputs
``rsp_ready`` input               +65.0           (+57.6)          +63.7 (+63.6)
================================= =============== ================ ================

The outputs gain 23.7 ps at sign-off. ``rsp_ready`` reaches the skid count
through an adder and the response gate's enable through three gates; those
paths are logic, not wire, and keep their slack within the spread between
runs. G6 is closed.

Size
----

Run 35's layout places 60,136 cells (``make cell-census``, tie cells
included), against release 1.0's 55,518 and the plan's 50,000. The
specification's section *Release 2.0: the 1.25 GHz grade*, *Size*, gives the
table by kind and unit. Hold buffers fell from 2,479 (release 1.0) and 2,519
(run 26) to 1,276. The growth is logic and registers of release 1.1's
invalidation by surface and of release 2.0's pipelining (+4,630), and the
1,140 spare and tie cells.

Release run
-----------

Run 37 renewed sign-off's record on run 35's layout (``signoff run --only
slack,power,placement,routing,constrained,exceptions,size --record``): setup
+18.4 ps at SS, hold +3.6 ps at FF, 104.6 mW at TT, 10,057 um2 of cells and
518,954 um of wire, against run 27's +1.4 ps, +8.6 ps, 104.7 mW, 10,166 um2
and 521,382 um.

Run 38 is the release run: ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit ba8cbbb with an empty build folder, 72 minutes from synthesis
to the last own check. It synthesized, laid out
and wrote the views again, and the routed DEF came out equal to run 35's byte
for byte.

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  lvs          7 of 7 items passed, 501 s
  PASS  slack        36 of 36 items passed, 546 s
  PASS  power        4 of 4 items passed, 2062 s
  PASS  clocks       16 of 16 items passed, 2349 s
  PASS  ir           2 of 2 items passed, 2588 s
  PASS  drc          3 of 3 items passed, 2680 s
  PASS  mutants      2 of 2 items passed, 2852 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS texel_cache: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off read the mean ``clk`` arrival at SS at 199.8 ps and the skew at 24.8
ps, a static drop of 1.82% and 104.6 mW at TT, and found no judged DRC marker
(36,197 markers in rules that stock blocks break too). The mutant check left
survivors 9, 96 and 109, which ``make proofs`` proves invisible.

The committed hand-off views, equal to the rebuilt ones in run 38 (SHA-256):

::

  7d971a9a8f7b65d6752e7d3e0fa19cab61e58abc173519713d27e1217fa7b941  handoff/texel_cache.lef
  ce47048694e6d23776149aa2e14baa6198b372209ee9b48e442ee6cd6d65372a  handoff/texel_cache_FF.lib
  df4df59ca85712a25e874e18bb69dbc37b35007423bdf20e5884a28c355f721d  handoff/texel_cache_SS.lib
  717f52cb6614e9365963dc1b943dcb5d145338809ef268bbf0dd405577df7cf0  handoff/texel_cache_TT.lib
  e6789a18171de833d7828d0cb7cbd8d58294454ed1c4e9d4f8ee7aa1069d2dfc  handoff/texel_cache_func.sdc
  c3efe8d05b70b9264112e8ef1fa0cd77644ef0c8b4465dacbee228f3c5d2abd1  handoff/texel_cache_scan_chains.txt
  ef737e662a291f6e336f68e34ca9fcac459fdd4f9bb3fd1a37cdd6c78f91708e  handoff/texel_cache_shift.sdc
  6b4184f04b5d73d7be3a65f0b766848270978bbdb5e8ee8f5362658a1a86ddfb  handoff/texel_cache_spares.txt

Every own check passed on the rebuilt layout: ``make checks`` (unknown outputs
after reset, scan shift of all sixteen chains, SLVT share 5.3%, the monitor
and the bench with a repair stage), ``make check-clock`` (218.2 ps latest
sink, 26.5 ps skew), ``make check-views`` (worst 1.4 ps apart),
``make check-floorplan`` and ``make check-handoff``, the ones that ``make
signoff`` runs after sign-off. ``make check-spares`` passed on run 35's equal
layout (570 spares, each kind within 23.6 um of every site).

``make proofs proofs-catches`` ran in full on the frozen RTL: the seven proofs
passed, the pitch proof's assumption among them (``proofs-tag-stall``), and
each of the seven bad inputs ended failing as expected. The protocol models
were not run again, because neither the tag pipeline's span nor the fill's
timing changed.

The extra draw (``signoff run --seed 2 --only mutants,drc`` on run 35's
layout, 35 minutes) ran the DRC deck on 72 other windows of the die's 360 and
found no judged marker (35,937 markers in 13 rules that stock blocks break
too). It left three surviving mutants, all met before in release 1.1's draw:

- 102: the stale check takes position 0 of quadrant 0 for an allocation
  (``history_allocated[0]`` stuck at 1). It is the change of
  ``tests/cases/mutant_seed2_99.patch``, which ``make proofs`` proves invisible
  at the tag array's ports.
- 17: the FIFO macro written on the falling clock edge, which ``make proofs``
  proves invisible (``tests/cases/mutant_seed2_17.patch``).
- 2: the metadata lookup never takes a line-buffer hit
  (``way_buffered[2]`` stuck at 0) and reads the macro, two edges later with
  the same result. No rule bounds that latency, so no port test or proof can
  catch it.

Release 1.1 rebuilt
-------------------

Release 1.1 was rebuilt once as the README tells a new user: commit 39e3208
checked out as a worktree inside ``build/``, its own ``build/`` link, and
``make signoff`` there (without ``--release``; 156 minutes beside the
work above). Its routed DEF of release 1.0's configuration came out equal to
run 13's byte for byte, both configurations gave SIGNOFF PASS (29 and 30
checks), and every own check passed. Against run 18, the release run of that
commit:

===================================== ==================== ====================
Figure                                Rebuilt, release 1.0 Rebuilt, rebind
                                      (run 18)             (run 18)
===================================== ==================== ====================
Setup at SS                           +16.5 ps (+16.5)     +23.9 ps (+23.9)
Hold at FF                            +6.5 ps (+6.5)       +6.7 ps (+6.7)
Power at TT                           89.7 mW (89.7)       90.2 mW (90.2)
Placed cells                          55,518 (55,518)      56,920 (56,920)
Rebind figure                         --                   3,972 (3,972)
===================================== ==================== ====================

The instruction worked as written, and the README keeps it.
