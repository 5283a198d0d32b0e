Second review of the plan
=========================

A second review of the plan gave five cases (R14 to R18 in the design
review). Each was turned into a directed bench case or a check and run on the
design as it stood. Only R14 failed: a cleared tile cached under one clear
color kept it after the color was rewritten, and a fill in flight across a
ring reset left a line of color 0 valid under its tile address. On that RTL
the ring run read ``ff0000ff`` (red) from the cached tile beside ``ffff0000``
(blue) from its uncached neighbour, and after the descriptors were written
back the tile still read ``00000000`` against a clear color of ``da83dcb9``.

``config_registers`` now pulses the invalidate with every applied packet, and
a ring reset leaves a flush pending that holds ``req_ready`` low until the
cache is idle after the reset, then invalidates every line and metadata entry
(commit 7179cb1). The same footprints then read blue from both tiles and
``da83dcb9`` after the write-back. R15 (the metadata macro turned a quarter)
was already met by the upright macro, and the floorplan check now fails any
quarter turn. R16, R17 and R18 passed as the design stood, so it was left
alone and the rules went into the specification, with a monitor of the victim
and fill-gap rules and the bench run with a second compare stage
(``make monitor``, ``make bench-depth``).

Run 11 rebuilt the layout from synthesis with the changed RTL, with the flow
unchanged, and ran the whole ``signoff run --record`` on it at commit 0051fb0.

::

  PASS  slack        36 of 36 items passed, 931 s
  PASS  clocks       16 of 16 items passed, 3530 s
  PASS  mutants      2 of 2 items passed, 2499 s
  PASS  ir           2 of 2 items passed, 2708 s
  PASS  drc          3 of 3 items passed, 2378 s
        note: 34234 markers lie in 13 rules that stock blocks break too, and are not judged
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS texel_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ============ ============ ==========
Figure                     Run 10       Run 11       Limit
========================== ============ ============ ==========
setup slack (SS)           +19.6 ps     +24.6 ps     0
hold slack (FF)            +10.3 ps     +8.0 ps      0
synthesized cells          47,858       48,139       --
routed cells               59,092       60,604       --
hold buffers               6,517        7,612        --
cell area                  9,736 um2    9,846 um2    --
clock insertion (worst)    226 ps       215 ps       350 ps
clock skew (own check)     36.5 ps      27.3 ps      80 ps
IR drop                    1.27%        1.27%        2%
power (TT, workload)       89.7 mW      90.0 mW      --
Liberty arcs, worst (SS)   -4.4 ps      -4.7 ps      5 ps
========================== ============ ============ ==========

The new register and its gates moved synthesis by 281 cells, and the layout
that followed took 1,095 more hold buffers. The repair after global routing
inserted 1,307 of its 7,612. Run 10's counts by stage were not kept, so the
cause was not traced, and hold passed at every corner.
The Liberty arcs came within 0.3 ps of the 5 ps limit at SS. The own checks
passed on the same layout: unknown outputs after reset, all 16 scan chains,
SLVT 3.5%, the monitor and the bench with a second compare stage, clock
insertion and skew, the Liberty arcs at SS, TT and FF, and the floorplan.

``make signoff`` then ran in a clean clone at commit 63a6b99, which adds the
testbench's check of the pseudo-LRU replacement order. It rebuilt the layout
into the same DEF, netlist, SPEF, LEF and Liberty byte for byte, and gave
SIGNOFF PASS with 29 checks passed, the record check among them with all 20
figures within 2% of ``signoff.csv``. Mutants were caught at 29 of 30 and 18
of 20 in control logic, against 17 of 20 in run 11. Every own check passed.
The whole command took 3,832 s on 8 threads.
