# Boomslang-TXC texel cache

`texel_cache` is the texel L1 cache of one shader core, built as a flat ASAP7
hard macro and arrayed 96 times on the GPU. It takes one bilinear footprint
per clock from the address unit, returns the four RGBA8 texels of each
footprint in request order on a 144-bit valid/ready response, and fills
missing 8x8 tiles from L2 over a credit-based 256-bit port, decompressing
delta- and plane-coded tiles on the way in. Eight 256x64 banks hold the
tiles, a 128x64 two-port FIFO keeps hits in order behind misses, and a 64x256
macro caches the tile metadata.

This branch carries releases 2.0.1 and 2.1.1. Release 2.0 is the same block
for the GPU's 1.25 GHz bin (800 ps), implemented anew from release 1.1's RTL,
and release 2.1 adds ring operation 3, *invalidate surface*, as a metal-only
ECO with spare cells on release 2.0's routed layout. Both took a request at
the third `clk` edge that samples `rst_n` low, where the core's registers
reset, and never answered it. Releases 2.0.1 and 2.1.1 mend that: release
2.0.1 is release 2.0's RTL with `req_ready` as the second stage of a reset
synchronizer of its own, laid out anew by the committed flow (run 44), and
release 2.1.1 is release 2.1's patch made again on that layout, with no cell
added, removed, moved or resized. **Releases 2.0.1 and 2.1.1 are commit
9f879b1.** Their release run (run 46: `make signoff SIGNOFF_ARGS=--release` on
a clean clone of that commit, from an empty build folder) gave **SIGNOFF
PASS** under the release bars for both configurations: release 2.0.1's
(`signoff/texel_cache.toml`, 30 checks) and release 2.1.1's
(`signoff/texel_cache_2_1.toml`, 31 checks). Both layouts were rebuilt byte
for byte (run 44's DEFs), the committed views equalled the rebuilt ones, each
record held within 2%, and the own checks passed on both layouts. Releases 2.0
(commit ba8cbbb) and 2.1 (commit 7e28c66) stay buildable from their commits,
as do 1.0 and 1.1 (see *Earlier releases*).

![routed layout](doc/layout.png)

Run 44's routed layout, the one the committed flow builds (`make picture`).
The notch is at the northwest, the bank columns east of it, the FIFO macro
beside column A and the metadata macro in the northeast corner. Standard cells
are coloured by unit, and clock buffers, scan lockup latches and spare
clusters are drawn dark. Release 2.1.1's layout looks the same at this scale:
its patch lies in spare cluster 27, by the configuration registers, and
[runs/core_reset.rst](runs/core_reset.rst) draws it (`make picture-2.1`).

## Targets and results

Figures are from run 45, the whole sign-off run of both layouts that recorded
them (release 2.0.1 on run 44's layout, release 2.1.1 on its ECO), unless a
row names another run. Run 46 rebuilt both layouts byte for byte and signed
them off under the release bars with the same figures. Own checks ran on run 44's build. Timing and power that
touch the SRAMs rest on their typical-only views, so they are estimates.

| Target (the specification's) | Limit | Release 2.0.1 | Release 2.1.1 | Source |
|---|---|---|---|---|
| Core clock | 800 ps at SS with OCV | setup +23.6 ps at SS, +42.6 TT, +51.1 FF | +23.6 ps at SS, +42.6 TT, +50.1 FF | sign-off slack |
| Hold, SS and FF | 10 ps uncertainty | +3.5 ps at FF, +3.6 at SS | the same | sign-off slack |
| L2 input window (release 2.0 aim) | at least +15 ps setup at SS on every L2 input path | +26.3 ps | +26.3 ps | sign-off slack |
| Ring clock, shift | 5 ns asynchronous; 10 ns | met; shift setup +215.1 ps | met; shift setup +155.2 ps (`cfg_drop`, +215.1 ps on release 2.0.1) | sign-off slack, crossings |
| Port budgets | request 320, response 365, L2 500 ps, ring 2.5 ns | met | met | sign-off sdc and slack |
| Clock insertion | at most 350 ps | 197.0 ps mean (sign-off), 215.9 ps latest sink (own check) | the same | sign-off clocks; `make check-clock` |
| Clock skew | within 80 ps | 20.9 ps (sign-off), 26.1 ps (own check) | the same | sign-off clocks; `make check-clock` |
| SLVT share | at most 32% of cells | 4.7% | 4.7% | `make check-slvt` |
| Utilization over the L | 53% | 52.7% placed | the same cells | `make check-floorplan` |
| Outline | L, 1.6 by 1, notch a third by a quarter | 149.04 by 238.68 um (35,573 um2 box), notch 49.68 by 59.40 um | the same | sign-off goals, `make check-floorplan` |
| Pins | request on the notch, response west, L2 east, ring and scan north and south at one x | met, release 2.0's places | the same pins | `make check-floorplan`; sign-off frozen |
| Routing layers | M1 to M7 | M2 to M7 used | M2 to M7 used | sign-off routing |
| Static IR drop | 2% per rail (4.6, 6.9, 3.5 mW macros) | 1.82% | 1.82% | sign-off ir |
| Power | at most 110 mW at TT on the workload | 104.6 mW | 104.6 mW | sign-off power, goals |
| Liberty arcs against the routed block | within 5 ps | worst 3.4 ps apart (SS), 2.1 (TT), 1.8 (FF) | the same | `make check-views` |
| Reset | no port accepts a transfer while the logic behind it is in reset | `req_ready` low at the third edge that samples `rst_n` low, in all 12 runs; the interlock in six cases | the same, on release 2.1.1's copy | testbench; `make reset-interlock` |
| Hit throughput | 4,000 texels per kcycle | 4,000 | 4,000 | testbench, workload run |
| Rebind throughput | at least 3,950 texels per kcycle | 3,968 | 3,968 | testbench, rebind run |
| Hit latency | at most 14 cycles | 12 | 12 | testbench, all runs |
| Decode latency | 7 cycles + 1 per beat | 5 + 8 beats | 5 + 8 beats | testbench |
| Size | about 50,000 placed cells | 59,743 placed, 570 spares and their tie cells among them (by kind in the specification's *Size*) | the same cells | sign-off placement; `make cell-census` |
| Spare cells | about 1%, 30 um clusters | 570 (0.96%), every kind within 23.7 um of every site | 565 left; worst distance by kind 21.2 to 29.4 um, recorded | `make check-spares` |
| Metal-only ECO (release 2.1.1) | no cell added, removed, resized or moved; nets rerouted at most 47 | -- | 0, 0, 0, 0; 22 nets rerouted | sign-off frozen, goals |
| Equivalence | the netlist equals its RTL | met | met, against release 2.1.1's RTL resynthesised | sign-off equiv |
| Mutants and coverage | sign-off's bars | 96.7% of mutants and 85.0% of control mutants caught; lines 100.0%, branches 99.7% | the same verdicts and survivors, on release 2.1.1's patched copy; lines 100.0% (943), branches 99.7% | sign-off mutants, coverage |
| DRC and LVS | no class beyond a stock block's | 0 judged markers, LVS clean | 0 judged markers, LVS clean | sign-off drc, lvs |

Hold buffers number 1,264, 459 of them behind the input ports and 448 of those
behind the 257 L2 response inputs, against release 1.0's 550 at all inputs
(`make port-hold-buffers`, run 44). [runs/release_2_0_closure.rst](runs/release_2_0_closure.rst)
records how release 2.0's flow repairs the L2 input window at its cause.

## Status at commit 9f879b1

Later commits add the release run's record, the integration notes and this
README; none of them changes what `make signoff` builds.

Closed, core reset (releases 2.0.1 and 2.1.1):

- The specification's testbench checks that `req_ready` is low at the third
  `clk` edge that samples `rst_n` low. It failed on release 2.0's RTL in the
  `resets`, `sets` and `surfaces` runs, and passes all 12 runs on the mended
  RTL and on release 2.1.1's patched copy. `signoff/pending` is empty.
- `req_ready` is the second stage of the request port's own reset
  synchronizer, and the core reset waits for it to be low, so the core's
  registers never reset at an edge that takes a request, even where the two
  first stages take `rst_n` at different edges (`make reset-interlock`, six
  cases, and its bad input without the wait). Port timing is otherwise
  unchanged, and the interface states which outputs are low at which edge.
  The request port is the only port with a ready; the L2 response port and
  the ring input have none, and the interface states what each drops.
- Release 2.0.1 is a new layout by the committed flow (run 44), with the same
  pins, outline and macro places. Release 2.1.1's patch was mapped again on
  its netlist (five spares of cluster 27, four moved pins, 22 nets rerouted
  against a goal of 47), and the patch's own checks and bad inputs were
  remade for it ([runs/core_reset.rst](runs/core_reset.rst)).
- Hand-off views of both releases, the integration notes
  ([doc/integration.rst](doc/integration.rst)) and the run records hold run
  44's layouts and run 45's figures.

Closed, documents: the specification and the interface now state the cleared
tile's eight beats, the miss queue's rule for `req_ready`, which footprints a
full set stalls, the FIFO's `req_ready` and the 135 footprints taken with
`rsp_ready` low, when the last compressed sector and sector requests are
issued and in what order, the edges around a ring packet, packet bits 7:3,
the raw tile's sector layout, the metadata cache's replacement and that
neither reset has a minimum high time.

Open:

- Around spare cluster 27, whose only OAI22, NAND2 and MUX2 the patch took,
  those kinds now lie up to 28.9, 29.4 and 28.6 um from a site, beyond release
  2.0.1's bound of 27.5 um (recorded for release 2.1.1, as the specification
  sets).
- The reset interlock is tested in simulation on the RTL alone, with the two
  first stages made to disagree by forcing one of them as `rst_n` falls; no
  netlist run and no disagreement at the rise are modelled. `req_ready` has an
  AND of the ready condition in front of it, so its synchronizer's first stage
  has a gate's delay less to settle than a plain two-flop synchronizer
  (reading of the design, not measured). The `rst_n` crossing names the tag
  array's registers (`u_tag_array.*`) under `gated_by`, since the tag stage's
  stall is part of the ready condition, and sign-off takes that list as
  written. Where the request port's first stage takes a falling `rst_n` one
  edge after the core's, a request taken at the third edge after the fall is
  dropped when the core resets one edge later, as the interface allows.
- Sign-off's draw on the mended RTL leaves mutants 9, 106, 108 and 109. `make
  proofs` proves 9, 106 and 109 invisible (rerun on the mended RTL: 7 of 7 proofs passed, and `make proofs-2.1` passed 4 proofs on release 2.1.1's copy with its 2 bad inputs failing as expected; of `make proofs-catches` only the pitch proof's bad input was rerun, and it failed as expected), and the tag array's
  unit testbench catches 108 (`make tag-unit-catches`), which the system
  testbench cannot tell apart. The extra draw (`--seed 2`) was not repeated
  on releases 2.0.1 and 2.1.1.
- The bench cannot show the "pending" half of operation 3's rule at the ports,
  since a packet is applied only with no fill pending or during a core reset.
  Its operation 3 cases are directed, on one seed, and no random run sends
  operation 3; the forwarding of the packet is checked by its order against a
  miss's response, not by edge count ([runs/release_2_1_bench.rst](runs/release_2_1_bench.rst)).
  A write strobe decoded on three of the four operation bits passes every
  run, because the ring node handshakes only operations 1 to 3, so the exact
  decode rests on sign-off's equivalence alone; `make mutants-2.1` keeps six
  mutants of the patched lines, and the bench catches each.
- The flow's timing reads every output port about 22 ps worse than sign-off
  (the router's timer counts an output budget from the reference register's
  early clock arrival, sign-off's from its late one): on run 44 the scan
  lockup ports read +6.5 to +9.4 ps in the flow and +29.0 to +31.9 ps in run
  45. Hold at FF has +3.5 ps of margin, since the router does not pad
  endpoints beyond the margin. The weaknesses of releases 1.0 and 1.1 where
  they concern the same function ([doc/history.rst](doc/history.rst)) still
  apply.

Closed at release 2.1 (commit 7e28c66) and release 2.0 (commit ba8cbbb):
operation 3 specified, patched and tested (design review H1 to H5,
[runs/surface_eco.rst](runs/surface_eco.rst),
[runs/release_2_1_bench.rst](runs/release_2_1_bench.rst)); release 1.1's
function at 800 ps, the L2 input window fixed at its cause in the flow, port
budgets per corner, design review G1 to G9, and mutants 9, 96 and 109 proved
invisible ([runs/release_2_0_closure.rst](runs/release_2_0_closure.rst)).

## Building

Every result rebuilds from this checkout and the installed tools with one
command each:

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | the same, then scan stitching, clock trees, routing, ECO and GDS |
| `make bench` | sign-off lock, design, testbench, coverage and mutant checks |
| `make ci` | what CI runs on every landing (`.ci/run`) |
| `make checks` | the project's own checks (unknown outputs after reset, scan shift, SLVT share, the monitor and the bench with a repair stage) |
| `make tag-unit` | the tag array's unit testbench for finding G1; `make tag-unit-catches` runs it on two bad tag arrays |
| `make reset-interlock` | the core reset interlock at the request port, with each first stage of the two reset synchronizers in turn one edge late; `make reset-interlock-catches` runs it on RTL without the interlock |
| `make check-spares` | count, kinds, ties and spread of the spare cells, and with `SPARE_RELEASE=2.1` the used and free spares after the metal-only ECO of release 2.1.1; `make spare-list` lists the free ones |
| `make slack-table` | every placed endpoint below +50 ps by unit and start point; `make slack-table-cts` after the clock tree |
| `make port-hold-buffers` | hold buffers behind the input ports of the latest layout |
| `make l2-window` | each register that an L2 input reaches: slack with and without its hold cells, clock arrivals and distance from the pin |
| `make correlation` | the flow's twenty worst setup and hold endpoints beside sign-off's on the same layout (`CORRELATION_SIGNOFF` names the sign-off folder); `make correlation-catches` feeds it a malformed line |
| `make cell-census` | placed cells of the routed layout by unit and kind, and their area by kind, into `build/census/` (`CENSUS_DEF` names another layout's DEF); `make cell-census-catches` runs it on a small layout and three bad inputs |
| `make proofs` | the proofs of the surviving mutants, about an hour with `proofs-catches` |
| `make handoff` | the hand-off views and the spare list into `build/handoff/`; `make handoff-commit` copies the committed ones into `handoff/` |
| `make model` | the two protocol models (needs the Debian package `rumur`), outside CI |
| `make signoff` | the layout, its views and hand-off, the whole sign-off run (`SIGNOFF_ARGS=--release` for the release bars) and the own checks, then the same for release 2.1.1 (`make signoff-2.1`) |
| `make src-2.1` | release 2.1.1's copy of the sources with the patches in `eco/` applied, into `build/release-2.1/src/` |
| `make bench-2.1` | sign-off lock, design, testbench, coverage and mutant checks of release 2.1.1's copy; `make bench-2.1-on-2.0` runs each operation 3 case on release 2.0.1's RTL, where each must fail; `make proofs-2.1` proves the surviving mutants on the copy |
| `make timing-2.1` | the patch derived on release 2.0.1's routed netlist and timed in both modes before routing; `make timing-2.1-routed` reads the same endpoints on the routed ECO; `make patch-2.1-catches` and `make timing-2.1-catches` feed them a wrong and a slow patch |
| `make layout-2.1` | the metal-only ECO on release 2.0.1's routed database, and its GDS |
| `make handoff-2.1`, `make checks-2.1` | release 2.1.1's hand-off views (`make handoff-commit-2.1` copies the committed ones into `handoff_2_1/`) and the own checks on its layout |

The project needs the installed sign-off command `signoff`, and only its
verdict SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence checking run on the tools listed, with their versions and the
step each runs, in [tools/README.rst](tools/README.rst). `build/` is a
working folder and is never committed.

CI runs the lock, design, testbench, coverage and mutant checks of release
2.0.1 and, beside the other steps, of release 2.1.1's patched copy, the tag
array's unit testbench and the reset interlock testbench with their bad
inputs, the flow through placement with equivalence, the early sign-off run,
the own checks with their bad inputs, and release 2.1.1's operation 3 cases on
release 2.0.1's RTL and kept mutants ([.ci/run](.ci/run)). On a clean clone of commit 9f879b1 with an empty HOME it passed all 19 steps in 683 s, against its aim of 20 minutes, at lowered priority beside the release run.

### Earlier releases

- Release 2.1 is commit 7e28c66, release 2.0 with operation 3 by a
  metal-only ECO (runs 39 to 43, [runs/surface_eco.rst](runs/surface_eco.rst)),
  and release 2.0 is commit ba8cbbb, signed off on run 35's layout (run 38,
  [runs/release_2_0_closure.rst](runs/release_2_0_closure.rst)). Both take a
  request at the edge at which the core resets; releases 2.0.1 and 2.1.1
  replace them.
- Release 1.0 is commit f37a5bf, signed off on run 13's layout
  ([doc/history.rst](doc/history.rst),
  [runs/release_1_0.rst](runs/release_1_0.rst)).
- Release 1.1 is commit 39e3208, release 1.0 with the rebind ECO
  ([doc/history.rst](doc/history.rst),
  [runs/rebind_eco.rst](runs/rebind_eco.rst)).

Releases 1.0 and 1.1 each hold their own copy of the 1.1 GHz limits. To
rebuild an earlier release, check the commit out as a worktree inside `build/` (beside this checkout its lock check
would compare it with 2.0's lock), link its own `build/` folder, and run
`make signoff` there, for example
`git worktree add build/release-1.1 39e3208`. Done so for release 1.1 (plain
`make signoff`, 156 minutes beside other work), it rebuilt run 13's layout
byte for byte and gave SIGNOFF PASS for both configurations, with setup and
hold at SS and FF, cells and power equal to run 18's (see
[runs/release_2_0_closure.rst](runs/release_2_0_closure.rst), *Release 1.1
rebuilt*).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/integration.rst](doc/integration.rst): hand-off views, outline, clocks, timing, scan, spares and power for the core's owner
- [doc/history.rst](doc/history.rst): releases 1.0 and 1.1, their figures, sign-off and weaknesses
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their results
- [runs/README.rst](runs/README.rst): the table of layout runs and their records
