Release 2.0: the 800 ps trial and the first full pass
=====================================================

Trial of release 1.1's RTL (run 19)
-----------------------------------

Release 1.1's RTL, with ``clk`` at 800 ps and nothing else changed, was
synthesized and placed on release 1.0's floorplan scripts, with scan flops,
clock gates, OCV derates and uncertainty in (commit 151dc50, ``make place``
and ``make slack-table``). Synthesis alone, before any repair, read -357 ps
on the metadata lookup. Placement with its repair met timing at +25.6 ps with
no negative slack, 53,296 cells and 9,195 um2 of cells (52.5% over the L, 6.3%
SLVT). Routing and sign-off cost release 1.0 between 23.5 and 51.5 ps, so
every endpoint below +50 ps was listed, 50 in all:

======================== ========================================= ========= =========
Endpoint unit            Start point                               Endpoints Worst ps
======================== ========================================= ========= =========
ports ``scan_out[0:14]`` ``scan_lockup_*`` latches                 15        +25.6
u_address_generator      ``req_valid``                             1         +30.2
u_metadata_cache         ``l2_rsp_valid``                          11        +30.8
u_bank_reader            FIFO macro read data                      4         +31.9
u_fill_sequencer         ``l2_rsp_valid``                          5         +33.1
u_address_generator      ``clamp_pitch``, ``clamp_tile_y0``        11        +36.5
u_tag_array              ``lookup_tile_y_low`` and ``_x_low``      2         +44.5
u_fill_sequencer         ``u_metadata_cache.state``                1         +47.9
======================== ========================================= ========= =========

Just above the margin, ``rsp_ready`` reached the bank reader's issue through
ten gates (+42.6 ps) and ``l2_rsp_data`` the metadata line buffer through a
buffer tree and one gate (+54.0 ps).

RTL at the causes (runs 20 to 23)
---------------------------------

Each row was cut in the RTL, hardest first, and placed again after each batch.
The specification's section *Release 2.0: the 1.25 GHz grade* gives each
change. Two of them cost a hit stage each (the pitch multiply over two edges
and the FIFO read register), so a hit now answers in 12 edges and every bench
run carries ``+added_stages=2``.

The first layout through the clock tree (run 21, commit 0399802) found what
ideal clocks had hidden. After the tree the worst path was ``l2_rsp_valid``
to the enables of the staging slots' clock gates, -67.4 ps, with 1,247
endpoints below +50 ps. Each gate drives 256 registers, so it stands one or
two buffer levels up the tree and sees its clock about 110 ps before the
registers' mean, against which the 500 ps input budget counts, and the gate
adds 75 ps of setup. Global routing then stood at -55.4 ps after repair, and
the flow did not start detailed routing (its entry gate is -20 ps). The
slot gates and the metadata line buffer's gate are now enabled from registered
state alone.

::

  Startpoint: l2_rsp_valid (input port clocked by clk)
  Endpoint: u_sector_staging.g_slot[1].u_gate.u_cell
            (rising clock gating-check end-point clocked by clk)
                          245.43  245.43   clock network delay (propagated)
                          500.00  745.43 ^ input external delay
                          133.22  933.22   clock network delay (propagated)
                          -74.95  828.27   library setup time
                                  -64.86   slack (VIOLATED)

The placements of the final RTL (commit cfa5336) leave only the fifteen scan
lockup ports below +50 ps:

============================ ============ ============ =============
Placement                    Run 19       Run 20       Run 23
                             (151dc50)    (d7bdf5a)    (cfa5336)
============================ ============ ============ =============
WNS, TNS                     +25.6, 0     +25.4, 0     +24.4, 0
Endpoints below +50 ps       50           22           15
Cells, cell area             53,296,      57,191,      57,915,
                             9,195 um2    9,713 um2    9,774 um2
Utilization over the L, SLVT 52.5%, 6.3%  52.6%, 4.6%  52.8%, 5.5%
Hit latency                  10 edges     12 edges     12 edges
============================ ============ ============ =============

The cell count includes the 555 to 570 spare cells, from run 20 on. The
remaining fifteen endpoints run from the lockup latch at the end of each
``clk`` chain to its ``scan_out`` pin. The latch opens on the falling edge,
and the functional scan hop budget wants the pin settled 0.35 of a period
before the next copy's edge, which leaves 90 ps after the falling edge for the
latch, the port buffer and the clock's offset from the mean. It is a matter of
place and drive, not logic depth.

First full pass (runs 22 and 23)
--------------------------------

Run 22 (commit d7bdf5a, before the bank reader's counters were split) routed
with +4.0 ps of setup and +8.6 ps of hold on the flow's own extraction, with
2,284 hold buffers and 59,901 cells. Run 23 is the pass of the final RTL
(commit cfa5336, flow of commit db8eec5), from synthesis to GDS in about five
minutes of layout on eight threads:

=================== ========== ========== ========== ========== =========
Stage               Setup WNS  TNS        Hold WNS   Overflow   DRC
=================== ========== ========== ========== ========== =========
placement (ideal)   +24.4      0          --         --         --
clock tree          -17.4      -249.0     +5.8       --         --
global route        -11.5      -160.1     +8.9       0          --
routed              -12.1      -170.0     +6.5       0          0
ECO stage           -12.1      -169.4     +6.4       0          0
=================== ========== ========== ========== ========== =========

Every negative endpoint of the routed layout is a scan lockup latch to its
``scan_out`` port in functional mode; the worst internal path has positive
slack. The latch's clock arrives about 20 ps after the registers' mean, and
the mean that the port budget counts from takes the early derate:

::

  Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by clk)
  Endpoint: scan_out[0] (output port clocked by clk)
                          400.00  400.00   clock clk (fall edge)
                          219.02  619.02   clock network delay (propagated)
       1    0.56   12.48   41.25  660.27 v scan_lockup_0/Q (DLLx1_ASAP7_75t_SL)
       1    4.21   21.41   25.77  686.04 v _092587_/Y (BUFx2_ASAP7_75t_SL)
                          179.47  979.47   clock network delay (propagated)
                         -280.00  674.47   output external delay
                                  -12.10   slack (VIOLATED)

Run 22 placed the same latches closer to their leaf and met +4.0 ps, so the
loss moves with placement by about 15 ps between runs. The RTL did not change
the latch paths between the two runs.

Routed figures of run 23: 61,261 cells in the flow's count (10,158 um2,
4.5% SLVT), 2,766 hold buffers, 570 spares, no slew or capacitance miss.

Sign-off of the first full pass (run 24)
----------------------------------------

The whole ``signoff run --record`` on run 23's layout, with its hand-off views
committed, took 62 minutes on eight threads and ended SIGNOFF FAIL with 28
checks passed and one failed, ``slack``:

::

  FAIL  slack        35 of 36 items passed, 711 s
          fail setup/func/SS: -0.001509 ns (at least 0), l2_rsp_data[219] to
          u_sector_staging.g_slot[5].slot_data[219]$_DFF_P_/D; 2 of 30055 endpoints miss,
          by 0.001917 ns in all
  PASS  clocks       16 of 16 items passed, 3698 s
  PASS  ir           2 of 2 items passed, 3135 s
  PASS  drc          3 of 3 items passed, 3062 s
  SIGNOFF FAIL texel_cache (not signed off): 28 passed; failed: slack

The two failing endpoints are L2 data bits into a staging slot. Each carries
three hold delay cells (130 ps at the slow corner) that hold repair put on the
input while the flow still read the budgets against an arbitrary register, and
sign-off's own timing of the scan lockup ports, which the flow read at
-12.1 ps, passes. Both faults come from the flow reading the constraints before
the clocks were propagated; the flow now reads them again on the built tree
(see *Closure after the first pass*). The own checks on the same layout passed
except the floorplan check, which found the five clock pins 1.6 um below the
notch's south face: column A ends below the notch with the frozen netlist's
taller outline, and the pins stood just above it, off every face.

============================== =================== ==================================
Figure (run 24, sign-off)      Value               Limit
============================== =================== ==================================
Setup, func, SS / TT / FF      -1.5 / +37.4 /      at least 0
                               +47.4 ps
Hold, func, SS / TT / FF       +24.9 / +16.1 /     at least 0
                               +8.6 ps
Setup, shift, SS               +216.9 ps           at least 0
Clock latency, skew            203.3 ps, 32.8 ps   350 ps, 80 ps
Clock slew                     39.9 ps             60 ps
Static IR drop                 1.82%               2%
Power at TT, workload run      104.9 mW            110 mW
Placed cells, cell area        61,895, 10,185 um2  about 50,000
Die box                        149.04 x 238.68 um  L, 1.6 by 1
Mutants caught (all, control)  29 of 30, 18 of 20  26 of 30, 14 of 20
Coverage (lines, branches)     100%, 99.7%         90%
DRC, LVS                       0 judged markers,   no class beyond a stock block's
                               LVS clean
============================== =================== ==================================

Hold buffers (``make port-hold-buffers``): 2,766 in all, against 2,479 in
release 1.0's signed-off layout. 794 of them sit in the repeater trees behind
the 257 L2 response inputs and 34 behind the other inputs, 828 at the inputs
in all against release 1.0's 550 (finding G3). The worst L2 data bit carries
three.

Not run on this layout: ``make proofs`` as one command (each proof target was
run alone on the frozen RTL and passed, and ``make proofs-catches`` passed),
the protocol models (the tag pipeline's span did not change), and the release
bars.

Closure after the first pass (runs 25 and 26)
---------------------------------------------

Three flow changes followed, each from a cause above: the budgets are read
again once the clocks are propagated and their wires estimated or extracted,
the clock pins start at the notch's inner corner when column A ends below it,
and the ECO stage mends setup under a 5 ps margin, the gap between its
extraction and sign-off's on run 23. Run 25 (commit 5ab2c44) routed at
-3.9 ps and ended the ECO stage at -1.9 ps, hold +9.6 ps, 2,456 hold buffers;
only the scan lockup ports were negative in the flow's own timing. Run 26
(commit dc7cce8, lockup latches of drive 2 and scan output buffers of drive
4) ended at -3.4 ps with the same ports alone negative, hold +8.7 ps, 2,519
hold buffers (771 behind the L2 response inputs, 31 behind the others) and
60,871 cells: repair sized the latches back to drive 1, and
the flow's multi-corner timing reads those ports against another reference
register than sign-off's single-corner timing does. The floorplan check, the
Liberty comparison (worst 1.0 ps), the hand-off SDC read, the spare and clock
checks and every check of ``make checks`` pass on run 26.

Sign-off of run 26 (run 27)
---------------------------

The whole ``signoff run --record`` on run 26's layout, with run 26's hand-off
views committed, took 67 minutes. Every item of every check passed, and the
verdict was SIGNOFF FAIL for one reason only: the pending row that run 24's
slack miss had left no longer matched a failure, which sign-off counts as a
fault of the list.

::

  FAIL  slack        36 of 37 items passed, 1136 s
          fail pending/setup/func/SS: nothing fails under the pending row
          texel_cache:slack:setup/func/SS: remove the row
  SIGNOFF FAIL texel_cache (not signed off): 28 passed; failed: slack

============================== =================== ===================
Figure (sign-off)              Run 24 (run 23's    Run 27 (run 26's
                               layout)             layout)
============================== =================== ===================
Setup, func, SS / TT / FF      -1.5 / +37.4 /      +1.4 / +43.2 /
                               +47.4 ps            +51.2 ps
Hold, func, FF                 +8.6 ps             +8.6 ps
Setup, shift, SS               +216.9 ps           +214.2 ps
Clock latency, skew            203.3, 32.8 ps      218.0, 22.7 ps
Port register skew             17.4 ps             13.2 ps
Static IR drop                 1.82%               1.82%
Power at TT                    104.9 mW            104.7 mW
Placed cells                   61,895              61,505
Hold buffers, at the inputs    2,766, 828          2,519, 802
Mutants (all, control)         29/30, 18/20        29/30, 18/20
============================== =================== ===================

The setup margin at SS is thin (+1.4 ps), on an L2 data bit into the
metadata line buffer, which still carries three hold delay cells ahead of its
port buffer: reading the budgets on the built tree moved the miss, but hold
at FF still asks for delay on these inputs (finding G3). The row was
removed.

Sign-off of run 26 again (run 28)
---------------------------------

With the stale row removed and the pending list empty, the whole ``signoff
run`` on the same layout and views took 74 minutes and ended SIGNOFF PASS:
30 checks passed, and the record of run 27 held within 2%. The release
bars (``--release``) were not run.

::

  PASS  slack        36 of 36 items passed, 1021 s
  PASS  mutants      2 of 2 items passed, 2908 s
  PASS  clocks       16 of 16 items passed, 4461 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS texel_cache: 30 passed; not applicable: frozen, antenna, levels, faults
