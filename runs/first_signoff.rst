First sign-off run
==================

The whole ``signoff run`` ran on the routed layout of run 8, in both modes at
SS, TT and FF. It passed 26 checks and failed three.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
        note: 35010 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed
  FAIL  gatesim      0 of 20 items passed
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (2 errors),
        after: error: 1.4 ns edge 2: response tag 931a with no request outstanding
  FAIL  sdc          19 of 21 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL texel_cache (not signed off): 26 passed; failed: gatesim, sdc, record

The gate-level runs start from random register states, and the testbench
judged ``rsp_valid`` at edge 2, before the core reset had passed its
synchronizer. The testbench now judges nothing before the first reset has
acted. Once the chains were stitched, the scan ports drive logic in functional
mode too, and the sign-off configuration gave them no functional budget; the
configuration now carries the scan hop budgets for both modes (chain 15 on
``ring_clk`` apart). The record check needs ``runs/signoff.csv``, which a run
with ``--record`` writes.

=========================== ============ ==========
Figure                      Run 9        Limit
=========================== ============ ==========
setup slack                 +19.6 ps     0
hold slack (FF)             +10.3 ps     0
clock insertion (mean, SS)  202 ps       350 ps
clock skew                  36 ps        80 ps
static IR drop              1.27%        2%
power (workload, TT)        89.7 mW
DRC markers judged          0            0
=========================== ============ ==========
