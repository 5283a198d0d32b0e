# Boomslang-TXC texel cache

`texel_cache` is the texel L1 cache of one shader core, built as a flat ASAP7
hard macro and arrayed 96 times on the GPU. It takes one bilinear footprint
per clock from the address unit, returns the four RGBA8 texels of each
footprint in request order on a 144-bit valid/ready response, and fills
missing 8x8 tiles from L2 over a credit-based 256-bit port, decompressing
delta- and plane-coded tiles on the way in. Eight 256x64 banks hold the
tiles, a 128x64 two-port FIFO keeps hits in order behind misses, and a 64x256
macro caches the tile metadata.

This branch carries releases 2.0 and 2.1. Release 2.0 is the same block for
the GPU's 1.25 GHz bin (800 ps), implemented anew from release 1.1's RTL;
**release 2.0 is commit ba8cbbb**, and its release run (run 38: `make signoff
SIGNOFF_ARGS=--release` on a clean clone of that commit, from an empty build
folder) gave **SIGNOFF PASS** under the release bars. Release 2.1 adds ring
operation 3, *invalidate surface*, made as a metal-only ECO with spare cells
on release 2.0's routed layout: no cell is added, removed, moved or resized,
and only wires and vias change. **Release 2.1 is commit 7e28c66.** Its
release runs, on a clean clone from an empty build folder, gave **SIGNOFF
PASS** under the release bars for both configurations: run 42 (`make signoff
SIGNOFF_ARGS=--release` at commit c2593ea) for release 2.0's
(`signoff/texel_cache.toml`), and run 43 for release 2.1's
(`signoff/texel_cache_2_1.toml`). Run 42's check of release 2.1 failed only
its record, which lacked one goal figure; 7e28c66 adds that figure, and run
43 ran release 2.1's whole sign-off again with the release bars in the same
clone and build. Releases 1.0 and 1.1 ran at 1.1 GHz and stay buildable from
their commits (see *Earlier releases*).

![routed layout](doc/layout.png)

Run 35's routed layout, the one the committed flow builds (`make picture`).
The notch is at the northwest, the bank columns east of it, the FIFO macro
beside column A and the metadata macro in the northeast corner. Standard cells
are coloured by unit, and clock buffers, scan lockup latches and spare
clusters are drawn dark. Release 2.1's layout looks the same at this scale:
its patch lies in spare cluster 27, by the configuration registers, and
[runs/surface_eco.rst](runs/surface_eco.rst) draws it (`make picture-2.1`).

## Targets and results

Release 2.0's figures are from run 38, its release run, on run 35's layout
(the layout that the committed flow builds, rebuilt byte for byte in run 38,
and in run 42 with views equal to run 35's committed ones). Release 2.1's are from run 43 on the ECO's layout, built in run 42,
unless a row names another run. Own checks ran on the same layouts. Timing and power that touch
the SRAMs rest on their typical-only views, so they are estimates.

| Target (the specification's) | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Core clock | 800 ps at SS with OCV | setup +18.4 ps at SS, +37.3 TT, +45.2 FF | the same | sign-off slack |
| Hold, SS and FF | 10 ps uncertainty | +3.6 ps at FF, +11.2 at SS | the same | sign-off slack |
| L2 input window (release 2.0 aim) | at least +15 ps setup at SS on every L2 input path | +18.4 ps | +18.4 ps | sign-off slack |
| Ring clock, shift | 5 ns asynchronous; 10 ns | met; shift setup +158.6 ps | met; shift setup +179.5 ps | sign-off slack, crossings |
| Port budgets | request 320, response 365, L2 500 ps, ring 2.5 ns | met | met | sign-off sdc and slack |
| Clock insertion | at most 350 ps | 199.8 ps mean (sign-off), 218.2 ps latest sink (own check) | the same | sign-off clocks; `make check-clock` |
| Clock skew | within 80 ps | 24.8 ps (sign-off), 26.5 ps (own check) | the same | sign-off clocks; `make check-clock` |
| SLVT share | at most 32% of cells | 5.3% | 5.3% | `make check-slvt` |
| Utilization over the L | 53% | 52.9% placed | the same cells | flow figures, `make check-floorplan` |
| Outline | L, 1.6 by 1, notch a third by a quarter | 149.04 by 238.68 um (35,573 um2 box), notch 49.68 by 59.40 um | the same | sign-off goals, `make check-floorplan` |
| Pins | request on the notch, response west, L2 east, ring and scan north and south at one x | met | the same pins | `make check-floorplan`; sign-off frozen |
| Routing layers | M1 to M7 | M2 to M7 used | M2 to M7 used | sign-off routing |
| Static IR drop | 2% per rail (4.6, 6.9, 3.5 mW macros) | 1.82% | 1.82% | sign-off ir |
| Power | at most 110 mW at TT on the workload | 104.6 mW | 104.6 mW | sign-off power, goals |
| Liberty arcs against the routed block | within 5 ps | worst 1.4 ps apart (SS), 0.9 (TT), 0.8 (FF) | the same | `make check-views` |
| Hit throughput | 4,000 texels per kcycle | 4,000 | 4,000 | testbench, workload run |
| Rebind throughput | at least 3,950 texels per kcycle | 3,968 | 3,968 | testbench, rebind run |
| Hit latency | at most 14 cycles | 12 | 12 | testbench, all runs |
| Decode latency | 7 cycles + 1 per beat | 5 + 8 beats | 5 + 8 beats | testbench |
| Size | about 50,000 placed cells | 60,136 placed, 570 spares and their tie cells among them (growth by kind and unit in the specification's *Size*) | the same cells | sign-off placement; `make cell-census` |
| Spare cells | about 1%, 30 um clusters | 570 (0.96%), every kind within 23.6 um of every site | 565 left; worst distance by kind 21.8 to 29.2 um, recorded | `make check-spares` |
| Metal-only ECO (release 2.1) | no cell added, removed, resized or moved; nets rerouted at most 43 | -- | 0, 0, 0, 0; 21 nets rerouted | sign-off frozen, goals |
| Equivalence | the netlist equals its RTL | met | met, against release 2.1's RTL resynthesised | sign-off equiv |
| Mutants and coverage | sign-off's bars | 96.7% of mutants and 90.0% of control mutants caught; lines 100.0%, branches 99.7% | the same, on release 2.1's patched copy | sign-off mutants, coverage |
| DRC and LVS | no class beyond a stock block's | 0 judged markers, LVS clean | 0 judged markers, LVS clean | sign-off drc, lvs |

Hold buffers number 1,276, 360 of them behind the input ports and 314 of those
behind the 257 L2 response inputs, against release 1.0's 550 at all inputs
(`make port-hold-buffers`). The first full pass (run 26) signed off with +1.4
ps of setup at SS on L2 data bits and 2,519 hold buffers (771 behind the L2
inputs); [runs/release_2_0_closure.rst](runs/release_2_0_closure.rst) records
the cause and the fixes.

## Status at commit 7e28c66

Commit 7e28c66 differs from c2593ea, where run 42 built both layouts, by
release 2.1's recorded goal figure, CI steps, bad inputs for the patch's own
checks, kept mutants of the patched lines, the patch's picture and documents.
None of these changes what `make signoff` builds or release 2.0's
configuration.

Closed, release 2.1:

- Ring operation 3 is specified (the specification's section *Release 2.1:
  invalidation of one surface*, and *Boomslang-TXC interface*), and its RTL
  and testbench changes are patches in `eco/` applied to a copy of the
  sources (`make src-2.1`). `rtl/`, `model/`, `tb/` and `design.json` stay
  release 2.0's, so `make` still rebuilds run 35's layout (its views equal
  the committed ones in run 42), and
  the lock, design, bench and equivalence steps still pass on release 2.0.
- The patch is derived on release 2.0's routed netlist by value: 83 points
  change (80 clock-gate enables, `cfg_drop`, two ring node registers), and
  five spares of one cluster with four moved pins give the new synthesis's
  next state at every point (`eco/spare_patch.py`, `eco/surface_patch.txt`).
  The write strobe's driver stays its driver. Timed before routing in both
  modes, the worst changed endpoint went from +121.0 to +106.2 ps (func) and
  +149.0 to +182.6 ps (shift) on estimated wires (`make timing-2.1`).
- The route keeps the wires of the nets that only gain pins and holds every
  other net: 21 nets rerouted against the goal of 43, no held net released,
  no cell added, removed, resized or moved.
- Used spares are known by their connections (`make check-spares
  SPARE_RELEASE=2.1`, `make spare-list`), and the bad input of a used spare
  listed as free is caught.
- The bench patch adds ten operation 3 cases, and each of the nine that tell
  operation 3 apart fails on release 2.0's RTL (`make bench-2.1-on-2.0`).
  Sign-off's draw on release 2.1's copy leaves mutants 9, 96 and 109, as on
  release 2.0, and `make proofs-2.1` proves each invisible on the copy.
- Design review H1 to H5 are closed ([doc/design_review.rst](doc/design_review.rst)).
- The release runs gave SIGNOFF PASS under the release bars for both
  configurations, with the committed views of both releases equal to the
  rebuilt ones and each configuration's record held within 2%, and the own
  checks passed on both layouts. `signoff/pending` is empty.

Open:

- Around spare cluster 27, whose only OAI22, NAND2 and MUX2 the patch took,
  those kinds now lie up to 28.9, 29.2 and 28.6 um from a site, beyond release
  2.0's bound of 27.5 um (recorded for release 2.1, as the specification
  sets).
- The bench cannot show the "pending" half of operation 3's rule at the ports,
  since a packet is applied only with no fill pending or during a core reset.
  Its operation 3 cases are directed, on one seed, and no random run sends
  operation 3; the forwarding of the packet is checked by its order against a
  miss's response, not by edge count ([runs/release_2_1_bench.rst](runs/release_2_1_bench.rst)).
- The extra draw of mutants on release 2.1's copy (`--seed 2`) left the three
  survivors of release 2.0's extra draw: two that `make proofs` proves
  invisible on units that the patch leaves unchanged, and the latency-only
  one (the metadata lookup reading the macro instead of the line buffer, which
  no rule bounds). Neither of sign-off's draws held a mutant in the lines that
  the RTL patch adds; `make mutants-2.1` keeps six such mutants, and the bench
  catches each. A write strobe decoded on three of the four operation bits
  passes every run, because the ring node handshakes only operations 1 to 3,
  so the exact decode rests on sign-off's equivalence alone.
- The open items of release 2.0 still apply to both releases: the flow's
  timing reads every output port 21 ps or more worse than sign-off (the
  router's timer counts an output budget from the reference register's early
  clock arrival, sign-off's from its late one); hold at FF has +3.6 ps of
  margin, since the router no longer pads endpoints beyond the margin;
  and the weaknesses of releases 1.0 and 1.1 where they concern
  the same function ([doc/history.rst](doc/history.rst)).

Closed at release 2.0 (commit ba8cbbb): the sources carry release 1.1's
function at 800 ps; the L2 input window is fixed at its cause in the flow; the
flow takes the port budgets per corner, as sign-off does; design review G1 to
G9 are closed; mutants 9, 96 and 109 survive and `make proofs` proves each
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
| `make check-spares` | count, kinds, ties and spread of the spare cells, and with `SPARE_RELEASE=2.1` the used and free spares after the metal-only ECO; `make spare-list` lists the free ones |
| `make slack-table` | every placed endpoint below +50 ps by unit and start point; `make slack-table-cts` after the clock tree |
| `make port-hold-buffers` | hold buffers behind the input ports of the latest layout |
| `make l2-window` | each register that an L2 input reaches: slack with and without its hold cells, clock arrivals and distance from the pin |
| `make correlation` | the flow's twenty worst setup and hold endpoints beside sign-off's on the same layout (`CORRELATION_SIGNOFF` names the sign-off folder); `make correlation-catches` feeds it a malformed line |
| `make cell-census` | placed cells of the routed layout by unit and kind, and their area by kind, into `build/census/` (`CENSUS_DEF` names another layout's DEF); `make cell-census-catches` runs it on a small layout and three bad inputs |
| `make proofs` | the proofs of the surviving mutants, about an hour with `proofs-catches` |
| `make handoff` | the hand-off views and the spare list into `build/handoff/`; `make handoff-commit` copies the committed ones into `handoff/` |
| `make model` | the two protocol models (needs the Debian package `rumur`), outside CI |
| `make signoff` | the layout, its views and hand-off, the whole sign-off run (`SIGNOFF_ARGS=--release` for the release bars) and the own checks, then the same for release 2.1 (`make signoff-2.1`) |
| `make src-2.1` | release 2.1's copy of the sources with the patches in `eco/` applied, into `build/release-2.1/src/` |
| `make bench-2.1` | sign-off lock, design, testbench, coverage and mutant checks of release 2.1's copy; `make bench-2.1-on-2.0` runs each operation 3 case on release 2.0's RTL, where each must fail; `make proofs-2.1` proves the surviving mutants on the copy |
| `make timing-2.1` | the patch derived on release 2.0's routed netlist and timed in both modes before routing; `make timing-2.1-routed` reads the same endpoints on the routed ECO; `make patch-2.1-catches` and `make timing-2.1-catches` feed them a wrong and a slow patch |
| `make layout-2.1` | the metal-only ECO on release 2.0's routed database, and its GDS |
| `make handoff-2.1`, `make checks-2.1` | release 2.1's hand-off views (`make handoff-commit-2.1` copies the committed ones into `handoff_2_1/`) and the own checks on its layout |

The project needs the installed sign-off command `signoff`, and only its
verdict SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence checking run on the tools listed, with their versions and the
step each runs, in [tools/README.rst](tools/README.rst). `build/` is a
working folder and is never committed.

CI runs the lock, design, testbench, coverage and mutant checks of release 2.0
and, beside the other steps, of release 2.1's patched copy, the tag array's
unit testbench and its bad inputs, the flow through placement with
equivalence, the early sign-off run, the own checks with their bad inputs,
and release 2.1's operation 3 cases on release 2.0's RTL and kept mutants
([.ci/run](.ci/run)). On a clean clone of commit 88833e4, which differs from
the release commit 7e28c66 only by a recorded figure that CI does not read,
with an empty HOME, it passed all 17 steps in 1,064 s, against its aim of 20
minutes, at lowered priority beside the release run's sign-off of release
2.1. At commit c2593ea, where release 2.1's bench still ran after release
2.0's, it passed 15 steps in 1,566 s in the same conditions, over the aim;
running that bench beside the other steps brought it under.

### Earlier releases

- Release 1.0 is commit f37a5bf, signed off on run 13's layout
  ([doc/history.rst](doc/history.rst),
  [runs/release_1_0.rst](runs/release_1_0.rst)).
- Release 1.1 is commit 39e3208, release 1.0 with the rebind ECO
  ([doc/history.rst](doc/history.rst),
  [runs/rebind_eco.rst](runs/rebind_eco.rst)).

Each holds its own copy of the 1.1 GHz limits. To rebuild one, check the
commit out as a worktree inside `build/` (beside this checkout its lock check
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
