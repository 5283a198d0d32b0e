Sign-off pass
=============

Run 10 ran the whole ``signoff run signoff/texel_cache.toml --record`` on the
routed layout of run 8, with the testbench that judges nothing before the
first reset has acted and the functional scan port budgets in the sign-off
configuration. It passed every check that applies.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 14 pin shapes on M7; VSS over its 14 pin shapes on M7
  PASS  drc          3 of 3 items passed
        note: the deck ran on 72 of the die's 360 windows; --seed draws others
        note: 35010 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
        note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64
  SIGNOFF PASS texel_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ============ ============ ==========
Figure                      Run 9        Run 10       Limit
=========================== ============ ============ ==========
setup slack (SS)            +19.6 ps     +19.6 ps     0
hold slack (FF)             +10.3 ps     +10.3 ps     0
gate-level runs passed      0 of 20      20 of 20     all
functional scan port budget missing      given        given
mutants caught (all)        29 of 30     29 of 30     26
control mutants caught      17 of 20     17 of 20     14
=========================== ============ ============ ==========

The project's own checks passed on the same layout: no unknown control output
after reset on the RTL and the routed netlist, all 16 scan chains shifted,
SLVT 3.0% of cells, clock insertion 226 ps and skew 36.5 ps at SS, every
Liberty port arc within 5 ps of the routed block at SS, TT and FF, and the
floorplan check. A clean clone rebuilt the layout (``make layout views
handoff``, 391 s on 8 threads) into the same DEF, netlist, SPEF, LEF and
Liberty byte for byte. Its GDS differed only in the 1,536 bytes of structure
time stamps.

``make signoff`` then ran in that clean clone at commit 6a7f023. It found the
layout up to date, gave SIGNOFF PASS with 29 checks passed, the record check
among them with all 20 figures within 2% of ``signoff.csv``, and every own check
passed. It took 2,950 s on 8 threads.

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS texel_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC deck
read 72 of the die's 360 windows, as the sign-off command samples them. The
SRAM views are typical only, so the timing, power and IR figures that touch
them are estimates.
