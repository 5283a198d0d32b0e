Runs
====

One row per layout run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with OCV derates and uncertainty, scan flops and clock gates in,
and ideal clocks before the tree. Area is standard-cell area over the L
outline, macros excluded. Figures rest on the typical-only SRAM views, so they
are estimates. Runs 1 to 18 are release 1.0 and 1.1 at 909 ps, runs 19 to 38
release 2.0 at 800 ps, runs 39 to 43 release 2.1, and runs 44 on releases
2.0.1 and 2.1.1. Slack of a routed run is the
flow's own, of a sign-off run sign-off's. The flow reads every output port 21
ps or more below sign-off's reading (*Release 2.0: closure and release*), so
from run 30 a routed run's WNS is that of the scan lockup ports, and the notes
give the worst L2 input path instead.

==== ========== ====== ============ ======= ======= ========== ========= ===== ====== ======================================
Run  Commit     Decode Stage        WNS ps  TNS ps  Hold       Overflow  DRC   Cells  Area um2 (util. over the L)
==== ========== ====== ============ ======= ======= ========== ========= ===== ====== ======================================
1    aa242d6    16     placement    +68.1   0       not judged not run   --    56,228 57.6% (outline from synthesis alone)
2    08cc1c2    16     placement    +45.5   0       not judged not run   --    56,515 9,735 (52.7%)
3    08cc1c2    8      placement    +48.8   0       not judged not run   --    52,118 9,081 (53.0%)
4    36308c3    8      detailed     --      --      --         0         31    --     stopped: no access to the metadata
                       route                                                          macro's pins, then M4 spacing at the
                                                                                      notch pins
5    36308c3    8      placement    +40.0   0       not judged not run   --    52,226 9,036 (52.9%), scan stitched
6    36308c3    8      clock tree   +2.9    0       +15.0      not run   --    --     insertion 203 to 237 ps, skew 34 ps
7    36308c3    8      global route +10.3   0       +15.0      0         --    --     after repair
8    36308c3    8      routed, ECO  +9.0    0       +10.8      0         0     59,028 9,733 (55.1%), 6,517 hold buffers
9    36308c3    8      sign-off     +19.6   0       +10.3      0         0     59,092 FAIL: gatesim, sdc, record
10   dd74ace    8      sign-off     +19.6   0       +10.3      0         0     59,092 SIGNOFF PASS
11   0051fb0    8      sign-off     +24.6   0       +8.0       0         0     60,604 SIGNOFF PASS, tags cleared on
                                                                                      writes and ring resets (R14)
12   a2ef7c2    8      routed,      +37.2   0       +7.8       0         --    56,765 9,557 (54.6%), chains in tree
                       slack only                                                     order, hold margins from the measured
                                                                                      gap, 3,727 hold buffers
13   a2ef7c2    8      sign-off     +16.5   0       +6.5       0         0     55,454 SIGNOFF PASS, 9,395 (54.0%),
                                                                                      hold delay cells, 2,479 hold buffers
14   f37a5bf    8      release      +16.5   0       +6.5       0         0     55,454 SIGNOFF PASS with --release,
                                                                                      release 1.0, run 13's layout rebuilt
15   1240ca2    8      rebind ECO,  +23.9   0       +6.7       0         0     56,920 SIGNOFF PASS, release 1.1's change
                       sign-off                                                       on run 13's layout: 1,729 cells added,
                                                                                      none moved, 3,046 nets rerouted
16   1240ca2    8      release,     +23.9   0       +6.7       0         0     56,920 release 1.0's configuration SIGNOFF
                       both                                                           PASS; rebind configuration FAIL on
                                                                                      rebuilt alone (frozen table not
                                                                                      built by make signoff, fixed in
                                                                                      33459a2)
17   e8a7066    8      release,     +23.9   0       +6.7       0         0     56,920 SIGNOFF PASS for both configurations
                       both                                                           with --release, own checks passed on
                                                                                      both layouts, from an empty folder
18   39e3208    8      release,     +23.9   0       +6.7       0         0     56,920 as run 17, with the bench cases for
                       both                                                           E5, E7 and E8: release 1.1
19   151dc50    8      placement    +25.6   0       not judged not run   --    53,296 9,195 (52.5%), release 1.1's RTL at
                                                                                      800 ps: 50 endpoints below +50 ps
20   d7bdf5a    8      placement    +25.4   0       not judged not run   --    57,191 9,713 (52.6%), RTL cut at the
                                                                                      trial's causes, hit latency 12, spares
21   0399802    8      global route -55.4   -592.4  +9.2       0         --    --     stopped at the entry gate: the L2
                                                                                      valid into the staging slots' clock
                                                                                      gates (-67.4 after the tree)
22   d7bdf5a    8      routed, ECO  +4.0    0       +8.6       0         0     59,901 10,070, 2,284 hold buffers
23   cfa5336    8      routed, ECO  -12.1   -169.4  +6.4       0         0     61,261 10,158, 2,766 hold buffers; only
                                                                                      the scan lockup ports fail
24   cfa5336    8      sign-off     -1.5    -1.9    +8.6       0         0     61,895 SIGNOFF FAIL on slack alone: two L2
                                                                                      data bits into a staging slot; 104.9
                                                                                      mW, IR drop 1.82%
25   5ab2c44    8      routed, ECO  -1.9    -26.0   +9.6       0         0     60,910 10,117, budgets read on the built
                                                                                      tree; only scan lockup ports negative
26   dc7cce8    8      routed, ECO  -3.4    -43.8   +8.7       0         0     60,871 10,138, lockup latches of drive 2;
                                                                                      floorplan check passes; not signed
                                                                                      off
27   dc7cce8    8      sign-off     +1.4    0       +8.6       0         0     61,505 every check's items pass; FAIL only
                                                                                      because the pending row for run 24's
                                                                                      slack no longer matched a failure
28   dc7cce8    8      sign-off     +1.4    0       +8.6       0         0     61,505 SIGNOFF PASS, 30 checks, empty
                                                                                      pending list, record within 2%
29   (8fa9ee2)  8      routed, ECO  -2.5    -7.0    +6.1       0         --    60,419 budgets per corner, L2 hold in the
                                                                                      ECO stage; 484 hold buffers behind
                                                                                      the L2 inputs, 2,065 in all
30   (8fa9ee2)  8      routed, ECO  -7.7    -113.2  +10.9      0         --    60,668 and x4 L2 port buffers, response
                                                                                      strip; L2 inputs -3.2 ps; 536 and
                                                                                      2,224
31   (8fa9ee2)  8      ECO trial    --      --      --         --        --    --     delay ahead of the fan-out on run
                                                                                      30's routing; the router padded 989
                                                                                      endpoints; L2 inputs -4.3 ps; 667
                                                                                      and 2,222
32   (8fa9ee2)  8      routed, ECO  -1.4    -14.8   +3.1       0         --    59,519 no hold padding, delay ahead of the
                                                                                      fan-out; L2 inputs +6.5 ps; 207 and
                                                                                      1,160; sign-off slack only: L2
                                                                                      +1.8, hold +0.5
33   (8fa9ee2)  8      routed, ECO  -2.9    -39.7   +2.8       0         --    59,306 run 32 without the response strip;
                                                                                      L2 inputs -0.0 ps
34   (8fa9ee2)  8      routed, ECO  +1.0    0       +2.1       0         --    59,405 20 ps of setup in hand on the L2
                                                                                      inputs; L2 inputs +26.2 ps; 189 and
                                                                                      1,100
35   8bbea42    8      routed, ECO  -5.9    -84.3   +4.8       0         --    59,502 release layout: margins from run
                                                                                      32's correlation; L2 inputs +25.4
                                                                                      ps; 314 and 1,276
36   8bbea42    8      sign-off,    +18.4   0       +3.6       0         --    --     L2 inputs +18.4 ps, correlation
                       slack only                                                     with the flow's timing
37   ba8cbbb    8      sign-off,    +18.4   0       +3.6       0         --    60,136 record renewed: 104.6 mW, 10,057
                       record only                                                    um2 of cells
38   ba8cbbb    8      release      +18.4   0       +3.6       0         0     60,136 SIGNOFF PASS, --release, 30 checks
39   8ddddd4    8      metal ECO    --      --      --         --        0     60,136 release 2.1, trial a: five spares,
                                                                                      21 nets routed, none released
40   8ddddd4    8      sign-off,    --      --      --         --        --    --     frozen (no cell changed, 21 nets
                       partial                                                        rerouted), routing, equivalence pass
41   95ca1c6    8      sign-off,    +18.4   0       +3.6       0         --    60,136 release 2.1's record; shift setup
                       record only                                                    +179.5 ps (release 2.0 +158.6)
42   c2593ea    8      release      +18.4   0       +3.6       0         0     60,136 both layouts rebuilt byte for byte;
                                                                                      2.0 SIGNOFF PASS (30 checks); 2.1
                                                                                      FAIL on its record alone (a goal
                                                                                      figure missing)
43   7e28c66    8      release,     +18.4   0       +3.6       0         0     60,136 release 2.1 SIGNOFF PASS, --release,
                       2.1 only                                                       31 checks; 21 nets rerouted, no cell
                                                                                      changed
44   b356b4e    8      routed, ECO  +6.5    0       +1.4       0         0     59,743 release 2.0.1: the core reset mend
                                                                                      laid out anew; sign-off slack
                                                                                      +23.6 / +3.5 ps; 2.1.1's patch on it,
                                                                                      22 nets rerouted, one trial
45   907d28a,   8      sign-off,    +23.6   0       +3.5       0         0     59,743 2.0.1 SIGNOFF PASS (29 checks), 2.1.1
     4eed156           record                                                         SIGNOFF PASS (30 checks), --record;
                                                                                      2.1.1: 22 nets rerouted, shift setup
                                                                                      +155.2 ps (2.0.1 +215.1)
46   9f879b1    8      release      +23.6   0       +3.5       0         0     59,743 both layouts rebuilt byte for byte;
                                                                                      2.0.1 SIGNOFF PASS (30 checks), 2.1.1
                                                                                      SIGNOFF PASS (31 checks), --release
==== ========== ====== ============ ======= ======= ========== ========= ===== ====== ======================================

Records:

- *First placement and sizing* (runs 1 to 3): ``first_placement.rst``
- *First layout* (runs 4 to 8): ``first_layout.rst``
- *First sign-off run* (run 9): ``first_signoff.rst``
- *Sign-off pass* (run 10): ``signoff_pass.rst``
- *Second review of the plan* (run 11): ``second_review.rst``
- *Hold repair at its cause* (runs 12 and 13): ``hold_closure.rst``
- *Release 1.0* (run 14): ``release_1_0.rst``
- *Rebind ECO* (runs 15 to 18, and the trials): ``rebind_eco.rst``
- *Release 2.0: the 800 ps trial and the first full pass* (runs 19 to 28):
  ``release_2_0_first_pass.rst``
- *Release 2.0: closure and release* (runs 29 to 38):
  ``release_2_0_closure.rst``
- *Release 2.1: invalidate surface as a metal-only ECO* (runs 39 to 43):
  ``surface_eco.rst``, with its testbench in ``release_2_1_bench.rst``
- *Core reset at the request port* (runs 44 to 46): ``core_reset.rst``

``signoff.csv`` holds the figures that run 45 recorded for releases 2.0.1 and
2.1.1 (and run 15's for the rebind configuration of release 1.1, which main no
longer builds); later runs are held within 2% of them. Run 15's
cells are placed cells, as sign-off counts them.
