# Boomslang-TXC texel cache

`texel_cache` is the texel L1 cache of one shader core, built as a flat ASAP7
hard macro and arrayed 96 times on the GPU. It takes one bilinear footprint
per clock from the address unit, returns the four RGBA8 texels of each
footprint in request order on a 144-bit valid/ready response, and fills
missing 8x8 tiles from L2 over a credit-based 256-bit port, decompressing
delta- and plane-coded tiles on the way in. Eight 256x64 banks hold the
tiles, a 128x64 two-port FIFO keeps hits in order behind misses, and a 64x256
macro caches the tile metadata.

This branch carries release 2.0, the same block for the GPU's 1.25 GHz bin
(800 ps), implemented anew from release 1.1's RTL; its layout gave SIGNOFF
PASS (run 28), and the release bars have not been run. Releases 1.0 and 1.1 ran
at 1.1 GHz and stay buildable from their commits (see *Earlier releases*).

![routed layout](doc/layout.png)

The picture (`doc/layout.png`, written by `make picture` from run 26, the
layout that the committed flow builds) shows the L outline with the notch at the
northwest, the two bank columns east of it, the FIFO macro beside column A and
the metadata macro in the northeast corner, with the standard cells coloured by
unit: tags and address generator in the southwest under the notch, staging and
decoder against the L2 pins in the east, the metadata cache beside its macro,
the bank reader and crossbar between the bank columns, and the configuration
registers and ring node along the ring and scan pin column. Clock buffers,
scan lockup latches and the spare clusters are drawn dark.

## Release 2.0 targets and results

**SIGNOFF PASS.** Run 28, the whole `signoff run` on run 26's layout (RTL
frozen at commit cfa5336, flow and hand-off views of commit aa29e6e, empty
pending list), passed 30 checks with the record of run 27 within 2%.
Figures are from run 27, the whole `signoff run --record` on the same layout,
in which every item of every check passed too and the verdict was FAIL only
because the pending row left by run 24's setup miss no longer matched a
failure; the row was removed for run 28. Figures of the own checks are on the
same layout. Timing and power that touch the SRAMs rest on their typical-only
views, so they are estimates. The release bars (`--release`) were not run.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 800 ps at SS with OCV | setup +1.4 ps at SS, +43.2 TT, +51.2 FF | sign-off slack |
| Hold, SS and FF | 10 ps uncertainty | +8.6 ps (FF) | sign-off slack |
| Ring clock, shift | 5 ns asynchronous; 10 ns | met; shift setup +214.2 ps | sign-off slack, crossings |
| Port budgets | request 320, response 365, L2 500 ps, ring 2.5 ns | met | sign-off sdc and slack |
| Clock insertion | at most 350 ps | 218.0 ps mean, 238.1 ps latest sink | sign-off clocks; `make check-clock` |
| Clock skew | within 80 ps | 22.7 ps (sign-off), 27.2 ps (own check) | sign-off clocks; `make check-clock` |
| SLVT share | at most 32% of cells | 4.9% | `make check-slvt` |
| Utilization over the L | 53% | 52.8% placed (run 23) | flow figures, `make check-floorplan` |
| Outline | L, 1.6 by 1, notch a third by a quarter | 149.04 by 238.68 um (35,573 um2 box), notch 49.68 by 59.40 um | sign-off goals, `make check-floorplan` |
| Pins | request on the notch, response west, L2 east, ring and scan north and south at one x | met | `make check-floorplan` |
| Routing layers | M1 to M7 | M2 to M7 used | sign-off routing |
| Static IR drop | 2% per rail (4.6, 6.9, 3.5 mW macros) | 1.82% | sign-off ir |
| Power | at most 110 mW at TT on the workload | 104.7 mW | sign-off power, goals |
| Liberty arcs against the routed block | within 5 ps | worst 1.0 ps apart (SS, TT and FF) | `make check-views` |
| Hit throughput | 4,000 texels per kcycle | 4,000 | testbench, workload run |
| Rebind throughput | at least 3,950 texels per kcycle | 3,968 | testbench, rebind run |
| Hit latency | at most 14 cycles | 12 | testbench, all runs |
| Decode latency | 7 cycles + 1 per beat | 5 + 8 beats | testbench |
| Size | about 50,000 placed cells | 57,915 placed (run 23, flow), 61,505 routed (sign-off), 570 of them spares | flow figures, sign-off |
| Spare cells | about 1%, 30 um clusters | 570 (0.94%), every kind within 24.4 um of every site | `make check-spares` |
| DRC and LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |

Hold buffers: 2,519 in all, 802 of them behind the input ports (771 behind the
257 L2 response inputs), against release 1.0's 550 at all inputs
(`make port-hold-buffers`). The first full pass (run 23, sign-off run 24)
missed setup by 1.5 ps on two L2 data bits and had its clock pins off the
notch face; `runs/release_2_0_first_pass.rst` records both and their fixes.

## Release 2.0 status

Closed: the sources carry release 1.1's function at 800 ps; the first 800 ps
placement was listed by endpoint and the RTL was changed at each cause (the
specification's *Release 2.0* section, `runs/release_2_0_first_pass.rst`);
placed slack of the frozen RTL is +24.4 ps with only the fifteen scan lockup
ports below +50 ps; the tag array has a unit testbench for finding G1; the
design review of the changed plan is recorded (`doc/design_review.rst`, G1 to
G9); spare cells are placed and checked; the first full pass went from
synthesis to GDS, hand-off views and a whole sign-off run with `--record`; the
RTL is frozen at cfa5336 and the die box is a goal of the specification's
locked limits; run 26's layout gave SIGNOFF PASS in run 28.

Open:

- The setup margin at SS is +1.4 ps (runs 27 and 28), on L2 data bits into the
  metadata line buffer and the staging slots, each behind hold delay cells
  that hold at FF asks for. Routing and sign-off moved these paths by several
  picoseconds between runs.
- The flow's own timing reads the fifteen scan lockup ports at -1.9 to
  -3.4 ps on runs 25 and 26, where sign-off reads them met: the flow times
  all corners in one session and sign-off one at a time, and they take
  different reference registers.
- Design review G6: the response register and skid stand in the bank channel,
  not by the response pins as the plan for release 2.0 asks.
- Mutants 9, 96 and 109 of sign-off's draw survive (29 of 30 and 18 of 20
  caught). `make proofs` proves each invisible at its unit's ports: the
  descriptor clock gate (9) and the metadata address register (109), as in
  release 1.0, and the pitch multiply's valid without its reset (96), which
  the stage before it flushes during the reset's minimum of four edges. The
  proof of 96 assumes the tag stage's stall low after each reset edge, as the
  tag array's RTL gives it; that assumption is argued, not proved.
- `make proofs` passed in full as one command at commit 9eeee4a's sources
  (six proofs, 56 minutes), and `make proofs-catches` earlier on the same RTL
  without the new pitch proof's bad input, which passed on its own. The
  protocol models were not run again (the tag pipeline's span did not
  change).
- The release 1.x weaknesses below still apply where they concern the same
  function.

The hand-off views in `handoff/` are run 26's, the layout that the committed
flow builds; the Liberty comparison (worst 1.0 ps), the hand-off SDC read, the
spare check (570 spares, 0.94%), the clock check (238.1 ps latest sink, 27.2
ps skew) and every own check of `make checks` pass on it.
`doc/integration.rst` is the integrator's reference.

CI runs the lock, design, testbench, coverage and mutant checks, the tag
array's unit testbench and its bad inputs, the flow through placement with
equivalence, the early sign-off run and the own checks with their bad inputs
(`.ci/run`). On a clean clone of commit adbb492 with an empty HOME it passed
all 13 steps in 960 s, against its aim of 20 minutes, at lowered priority
while the hand-off views of run 26 were built beside it.

## Earlier releases

Release 1.0 is commit f37a5bf and release 1.1 is commit 39e3208, each with its
own copy of the 1.1 GHz limits. To rebuild one, check the commit out as a
worktree inside `build/` (beside this checkout its lock check would compare it
with 2.0's lock), link its own `build/` folder, and run `make signoff` there,
for example `git worktree add build/release-1.1 39e3208`. Release 1.0 drops
every cached tile on each applied ring write; release 1.1 is the same routed
block with one change made as an ECO on it, a write to BASE, META or CLEAR
dropping only its own surface's tiles, which release 2.0 carries in its RTL.

Figures in the next table are release 1.0's, at 909 ps. They come from run
13: the routed layout that the flow of commit a2ef7c2 builds from the frozen RTL (`DECODE_TEXELS` 8), the whole sign-off run with
`--record` on it (`runs/signoff.csv`), and the own checks on the same layout.
Timing and power that touch the SRAMs rest on their typical-only views, so
they are estimates.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 909 ps at SS with OCV | setup slack +16.5 ps | sign-off slack, func and shift, SS/TT/FF |
| Hold, SS and FF | 10 ps uncertainty | hold slack +6.5 ps (FF) | sign-off slack |
| Ring clock | 5 ns, asynchronous | met | sign-off slack, crossings |
| Port budgets | request 320 ps, response 365 ps, L2 500 ps, ring 2.5 ns | met | sign-off sdc and slack |
| Clock insertion | at most 350 ps | 201 ps mean, 213 ps worst sink | sign-off clocks; `make check-clock` |
| Clock skew | within 80 ps | 23 ps | sign-off clocks; `make check-clock` |
| SLVT share | at most 32% of cells | 2.2% | `make check-slvt` |
| Utilization over the L | 53% | 52.9% placed, 54.0% routed | `make check-floorplan`, sign-off placement |
| Outline | L, 1.6 by 1, notch a third by a quarter | 145.8 by 233.28 um, 34,012 um2 box | sign-off goals, `make check-floorplan` |
| Routing layers | M1 to M7 | M2 to M7 used | sign-off routing |
| Static IR drop | 2% per rail | 1.27% | sign-off ir |
| Liberty arcs against the routed block | within 5 ps | -4.0, -2.2, -1.9 ps (SS, TT, FF) | `make check-views` |
| North and south pins | same x, within one track | met | `make check-floorplan` |
| Hit throughput | 4000 texels per kcycle | 4000 | testbench, workload run |
| Hit latency | at most 14 cycles | 10 | testbench, all runs |
| Decode latency | 7 cycles + 1 per beat | 5 + 8 beats | testbench |
| Size | about 50,000 placed cells | 52,768 placed, 55,454 routed | flow figures, sign-off |
| DRC and LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Power | not bounded | 89.7 mW at TT on the workload | sign-off power |

### Release 1.1: the rebind ECO

In commit 39e3208 the RTL change is `eco/rebind_rtl.patch` and the bench
change `eco/rebind_bench.patch`; make applies both to a copy of the frozen sources
(`make rebind-src`), synthesizes it as release 1.0 is synthesized, derives
the netlist change from that synthesis (`eco/netlist_patch.py`) and makes it
on release 1.0's routed database (`eco/rebind.tcl`): new cells beside their
logic with every start cell locked, new registers on their line's clock leaf
and in the existing chains, the changed nets routed with every other net
held, and repair only by new cells. `signoff/texel_cache_rebind.toml` signs
it off with a frozen table (start: release 1.0's routed layout as make builds
it; ports, pins, pin order, outline and placement kept; the 327 dead gates
removed as its exceptions) and its own goals, set before the first ECO run.
Figures are from run 15, the whole `signoff run --record` on the changed
layout of commit 1240ca2, and the own checks on it (`runs/rebind_eco.rst`,
with the trials and a before-and-after table):

| ECO target (goal of the rebind configuration) | Bound | Measured |
|---|---|---|
| Rebind throughput, `FIGURE bench_rebind_texels_per_kcycle` | at least 3,950 | 3,972 (release 1.0's RTL: 3,218) |
| Cells added | at most 2,000 | 1,729 |
| Start cells moved | none | none (327 removed, none resized) |
| Nets rerouted | at most 3,100 | 3,046 |

Every target of the table above holds for release 1.1 too: setup +23.9 ps
and hold +6.7 ps (FF) in sign-off's timing, 90.2 mW at TT, IR drop 1.27%,
clock insertion 199.3 ps mean and 217.6 ps at the latest sink, skew 26.6 ps
(sign-off) and 23.5 ps (own check), SLVT 2.8%, Liberty arcs -4.0, -2.2 and
-1.9 ps, 56,920 placed cells, the same outline, pins and hit, decode and
throughput figures, 29 of 30 and 18 of 20 mutants caught.

### Status of releases 1.0 and 1.1

The specification, the protocol models, the RTL at full size (frozen, see the
specification's *RTL freeze*), the testbench, the constraints in both modes,
the whole flow from synthesis to GDS with its ECO stage, and the hand-off
views are in place. CI runs the lock, design, testbench, coverage and mutant
checks of both configurations, the flow through placement with equivalence,
the early sign-off run and the project's own checks, each with its bad-input
test. On a clean clone of commit 103f0bb with an empty HOME it passed all 10
steps in 1,167 s, against its aim of 20 minutes, at the lowest priority
while a release run shared the machine (release 1.0's CI took 590 to
700 s).

**SIGNOFF PASS.** The whole `signoff run --record` on run 13's layout (flow
of commit a2ef7c2) passed 27 checks with the locked outline goal, and every
own check passed on the same layout.

**Release 1.0 is commit f37a5bf.** `make signoff SIGNOFF_ARGS=--release` in a
clean clone of it rebuilt run 13's layout byte for byte and gave SIGNOFF PASS
under the release bars (30 checks, the committed views equal to the rebuilt
ones, the record within 2%), every own check and `make proofs` passed, and
every figure in the table above equals that run's (`runs/release_1_0.rst`,
with the view checksums). The extra draw of mutants and DRC windows with
another seed found no judged DRC marker and five new surviving mutants; two
now fail new bench cases (commit 762d2ef), and three change no port behaviour
by the reasons given there.

Hold repair was traced to its causes (`runs/hold_closure.rst`). Scan chains
are now put in order along the clock tree, extraction gives vias the
platform's resistances as sign-off does, the hold margins cover the measured
gap to sign-off (8.5 ps on estimated wires, 3.5 ps extracted) in place of
15 ps, and hold repair may take delay cells for the SRAM inputs. Hold buffers
fell from 7,612 to 2,479 and routed cells from 60,604 to 55,454, at +6.5 ps
hold and +16.5 ps setup in sign-off's timing.

Release 1.0's hand-off views were committed in `handoff/` of its commit (LEF,
Liberty at SS, TT and FF, an SDC per mode that needs no file of this machine,
and the scan order), and sign-off proved them equal to the rebuilt ones. `doc/integration.rst` is the
integrator's reference.

**Release 1.1 is commit 39e3208.** `make signoff SIGNOFF_ARGS=--release` in a
clean clone of it, built from an empty folder (run 18, 131 minutes), gave
SIGNOFF PASS for both configurations under the release bars: release 1.0's
with 30 checks, and the rebind configuration's with 31, the frozen table,
the goals, the rebuilt views and the record among them. Every own check
passed on both layouts, and release 1.0's hand-off netlist and SPEF came out
equal to run 13's (`runs/rebind_eco.rst`, *Release run*). Run 17, the same
at commit e8a7066 before the bench cases for findings E5, E7 and E8 were
added, passed as well. Run 15, the whole `signoff run --record` of the
rebind configuration, set its record.
Release 1.1's hand-off views are in `handoff_1_1/` of that commit. The design
review of the changed plan (E1 to E9) is in `doc/design_review.rst`.

At release 1.1 `signoff/pending` was empty. Weaknesses found then, none of
which failed a check:

- Release 1.1's contract at the ring: memory rewritten under a tile needs a
  BASE, META or CLEAR write to every surface that has read the tile since the
  last invalidate (narrowed, moved and retired ones included), or an
  invalidate, and surfaces over the same tiles must change their descriptors
  together. The bench follows that rule through a rewrite (E5) with CLEAR
  writes only, not with BASE, META or an invalidate. It finds the edge at
  which a packet is applied (E7) from `req_ready` by a search over trials,
  since the ring-to-core distance moves with the phase of the two clocks.
- The bench's scoreboard keeps every surface that could own a line, not the
  exact owner, and checks a shared line's texels against the owner's
  descriptor only in one directed case. That a ring-reset flush and a write
  applied at the same edge drop everything was seen once with an internal
  probe, not at the ports.

- Three mutants of sign-off's mutant check survive (29 of 30 and 18 of 20
  control caught). Mutants 106 and 108 load the metadata cache's address or
  way register in every state; `make proofs` proves by induction that the
  cache's results, fetch requests and RAM accesses stay the same, with both
  resets low at the start, equal power-up values and scan off. Mutant 10
  inverts the clock of surface 4's BASE clock gate; the proof shows every
  footprint takes the same BASE while `ring_rst_n` stays high, and across a
  ring reset a footprint in flight sees it, with texels that the interface
  leaves unspecified, so no test can catch it. Sign-off still counts all
  three as survivors.
- The extra draw (`--seed 2`) left three more survivors. Two are now proved
  invisible at their unit's ports by `make proofs` (a stale check without its
  history bit, and the hit FIFO written on the falling edge). All five proofs
  and their five bad-input runs passed at commit e8a7066 (`make proofs
  proofs-catches`, 62 minutes).
  One stays: a metadata lookup that reads the macro instead of the line
  buffer, two edges slower with the same result, a latency that no rule
  fixes, so no port test or proof can catch it.
- In release 1.0 every applied ring write invalidates the whole cache, even
  one that leaves every cached tile valid: a rebind of another surface every
  10,000 cycles costs the hit stream about a fifth of its throughput (3,218
  texels per kcycle). Release 1.1 removes that cost (3,972).
- In functional mode `scan_out` follows chain-end registers without reset, so
  it can be unknown after reset; the next copy's `scan_in` reaches only scan
  inputs. The unknown-output check watches the four functional control
  outputs only.
- Equivalence checking runs with scan held off, and with the pulse rule off
  because there are two clocks, so glitches and crossings are left to the
  crossing check and the testbench. Sign-off's RTL comparison rests 34 of
  42,469 points of the address generator's pitch multiply on random cycles.
- The R1 rule (a compressed tile's last sector waits for every earlier fill's
  last write) serializes compressed misses, at about one L2 round trip plus
  decode each. The requirements bound only latency, so this costs miss
  throughput that no target measures.
- The SRAM views are typical only, and the SRAMs are empty cells in the GDS.
  The LEF is a rectangle, because the kit's technology LEF defines no overlap
  layer, so the notch is the integrator's to keep clear; the GDS carries the L
  on the kit's boundary layer.
- The testbench does not check the order of sectors within one fill.
- The Liberty arcs are within 1.0 ps of the 5 ps limit at SS (-4.0 ps, the
  setup arc of `ring_in_valid`).
- Read one corner a session, the hand-off SDCs give slacks up to 2.2 ps apart
  from sign-off's, whose reference register differs by corner.
- Sign-off's DRC reads 72 of the die's 360 windows; the release run's extra
  draw read another sample.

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
| `make check-spares` | count, kinds, ties and spread of the spare cells; `make spare-list` lists them |
| `make slack-table` | every placed endpoint below +50 ps by unit and start point; `make slack-table-cts` after the clock tree |
| `make port-hold-buffers` | hold buffers behind the input ports of the latest layout |
| `make cell-census` | placed cells of the routed layout by unit and kind, and their area by kind, into `build/census/` (`CENSUS_DEF` names another layout's DEF); `make cell-census-catches` runs it on a small layout and three bad inputs |
| `make proofs` | the proofs of the surviving mutants, about an hour with `proofs-catches` |
| `make handoff` | the hand-off views and the spare list into `build/handoff/`; `make handoff-commit` copies the committed ones into `handoff/` |
| `make model` | the two protocol models (needs the Debian package `rumur`), outside CI |
| `make signoff` | the layout, its views and hand-off, the whole sign-off run (`SIGNOFF_ARGS=--release` for the release bars) and the own checks |

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence
checking run on the tools listed, with versions and the step each runs, in
[tools/README.rst](tools/README.rst). `build/` is a working folder and is
never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/integration.rst](doc/integration.rst): hand-off views, outline, clocks, scan and power for the core's owner
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their results
- [runs/README.rst](runs/README.rst): the table of layout runs and their records
