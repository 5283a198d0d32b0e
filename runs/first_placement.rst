First placement and sizing
==========================

The first synthesis of the whole RTL gave 51,676 cells with 16 texels a decode
beat and 47,868 with 8 (synthesis estimate, SS). Both were placed on the
designed floorplan with scan flops swapped in.

Run 1 sized the L outline from the synthesized cell area at 53%. Scan flops
and repair buffers then grew the cell area by 17%, and the placed design
reached 57.6% over the L. The flow now sizes the outline from the synthesized
area times 1.17 (``placement_growth`` in the layout settings), and runs 2 and
3 land at 52.7% and 53.0%.

=============== =========== =========== ======== ======
DECODE_TEXELS   Synthesized Placed      WNS ps   Util.
=============== =========== =========== ======== ======
16 (run 2)      51,676      56,515      +45.5    52.7%
8 (run 3)       47,868      52,118      +48.8    53.0%
=============== =========== =========== ======== ======

The plan sets ``DECODE_TEXELS`` to the value whose placed count comes nearest
50,000, so it is 8. The decode latency becomes five edges plus eight beats
(13) against the specification's limit of 7 + 8 = 15.

Placed timing is met at both widths, so no RTL change was needed for timing.
The worst path of run 3 runs inside ``u_tile_decoder`` from the residual
width register to a channel's offset register (+48.8 ps), followed by the
tile-address stage of ``u_address_generator``. The ring crossing keeps +355
ps under its bound.

::

  Startpoint: u_tile_decoder.width_q[0]$_DFF_P_
  Endpoint: u_tile_decoder.g_channel[3].offset_q[6]$_DFF_P_
                                   48.82   slack (MET)

Hold was not judged at placement, because clocks are ideal until the tree; 44 hold
endpoints were found and 51 buffers inserted by the placement repair.

Not run: clock tree, routing, extraction and every sign-off check after
placement. Equivalence of the run 3 netlist against the RTL passed, and the
early sign-off run on its DEF passed lock, placement (taps), constrained,
exceptions and sdc.
