Integration notes
=================

``texel_cache`` is delivered as a hard macro for the shader core. This page
says what the core's owner receives and what the macro expects of its
surroundings. Figures come from the routed layout of the commit that the README
names, and rest on the typical-only SRAM views, so they are estimates.

Views
-----

``make handoff`` writes every view into ``build/handoff/``.

====================================== ===============================================
File                                   Contents
====================================== ===============================================
``texel_cache.gds``                    layout, with the SRAMs as empty cells to be
                                       replaced by the memory compiler's views
``texel_cache.lef``                    abstract, pins on M4 and M5, supply pins on M7
``texel_cache_SS.lib``, ``_TT``,       timing models at SS, TT and FF, each written in
``_FF``                                a session of its own
``texel_cache.v``                      netlist of the routed block
``texel_cache.spef``                   parasitics of the routed block
``texel_cache_func.sdc``,              the block's constraints by mode
``texel_cache_shift.sdc``
====================================== ===============================================

The Liberty models already carry the block's 5% on-chip-variation derate, so
the instance must not be derated again at the core level. Every port arc agrees
with the routed block's own timing within 5 ps at each corner (``make
check-views``).

Outline and pins
----------------

The outline is an L, 145.80 x 233.28 um with a 48.60 x 58.32 um notch at the
northwest corner for the address unit. LEF can describe only the rectangle, so
the core must keep its own cells and wires out of the notch region apart from
the address unit, whose request pins meet the notch's inner faces.

============================ ===================================================
Pins                         Edge
============================ ===================================================
``req_*``                    notch south and east faces
``rsp_*``                    west edge below the notch
``l2_*``                     east edge
clocks, resets, ``scan_en``  notch east face near the inner corner
``ring_in_*``, ``scan_in*``  south edge
``ring_out_*``, ``scan_out*`` north edge, each at exactly the x of its input
============================ ===================================================

Copies stacked north to south abut, so that the ring and scan chains pass
straight from one copy's north pins into the next copy's south pins.

Clocks and scan
---------------

The ``clk`` tree has an insertion delay of 202 ps (mean arrival at the
registers, SS) and a skew of 36 ps; the core's clock budget allows 350 and 80.
The ten SRAM clock pins are sinks of the register tree.

There are 16 scan chains. Chains 0 to 14 hold the ``clk`` registers and chain
15 the ``ring_clk`` registers. Each chain leaves through a lockup latch that is
open while its clock is low. The ASAP7 scan flop has only an inverted output,
so a bit leaves a chain inverted once for every flop it passed.
``build/flow/scan/chains.txt`` lists each chain in shift order.

In functional mode ``scan_out`` follows data registers that have no reset, so
it may be unknown after reset. The next copy's ``scan_in`` reaches only scan
inputs, so nothing functional depends on it.

Power
-----

The supply pins are M7 straps. The static drop inside the block is 1.27% of the
supply (8.9 mV) with ideal supplies at those straps and the workload's 89.7 mW,
which leaves 0.73% of the specification's 2% for the core's own grid.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. ``rst_n``
must be held for at least four ``clk`` edges and ``ring_rst_n`` for at least
four ``ring_clk`` edges. The L2 far end must be reset by the same ``rst_n`` and
leave reset no later than the cache's first accepting edge, four ``clk`` edges
after ``rst_n`` rises.
