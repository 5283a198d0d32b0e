Runs
====

One row per layout run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with OCV derates and uncertainty, scan flops and clock
gates in, and ideal clocks before the tree. Area is standard-cell area over the
L outline, macros excluded. Figures rest on the typical-only SRAM views, so
they are estimates.

==== ========== ====== ============ ======= ======= ========== ========= ===== ====== ======================================
Run  Commit     Decode Stage        WNS ps  TNS ps  Hold       Overflow  DRC   Cells  Area um2 (util. over the L)
==== ========== ====== ============ ======= ======= ========== ========= ===== ====== ======================================
1    aa242d6    16     placement    +68.1   0       not judged not run   --    56,228 57.6% (outline from synthesis alone)
2    08cc1c2    16     placement    +45.5   0       not judged not run   --    56,515 9,735 (52.7%)
3    08cc1c2    8      placement    +48.8   0       not judged not run   --    52,118 9,081 (53.0%)
==== ========== ====== ============ ======= ======= ========== ========= ===== ====== ======================================

Records:

- *First placement and sizing* (runs 1 to 3): ``first_placement.rst``
