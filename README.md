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
(800 ps), implemented anew from release 1.1's RTL. **Release 2.0 is commit
ba8cbbb.** Its release run (run 38: `make signoff SIGNOFF_ARGS=--release`
on a clean clone of that commit, from an empty build folder) gave
**SIGNOFF PASS** under the release bars. Releases 1.0 and 1.1 ran at 1.1 GHz
and stay buildable from their commits (see *Earlier releases*).

![routed layout](doc/layout.png)

Run 35's routed layout, the one the committed flow builds (`make picture`).
The notch is at the northwest, the bank columns east of it, the FIFO macro
beside column A and the metadata macro in the northeast corner. Standard cells
are coloured by unit, and clock buffers, scan lockup latches and spare
clusters are drawn dark.

## Release 2.0 targets and results

Figures are from run 38, the release run, on run 35's layout (the layout that
the committed flow builds, rebuilt byte for byte in run 38), unless a row
names another run. Own checks ran on the same layout. Timing and power that
touch the SRAMs rest on their typical-only views, so they are estimates.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 800 ps at SS with OCV | setup +18.4 ps at SS, +37.3 TT, +45.2 FF | sign-off slack |
| Hold, SS and FF | 10 ps uncertainty | +3.6 ps at FF, +11.2 at SS | sign-off slack |
| L2 input window (release 2.0 aim) | at least +15 ps setup at SS on every L2 input path | +18.4 ps | sign-off slack |
| Ring clock, shift | 5 ns asynchronous; 10 ns | met; shift setup +158.6 ps | sign-off slack, crossings |
| Port budgets | request 320, response 365, L2 500 ps, ring 2.5 ns | met | sign-off sdc and slack |
| Clock insertion | at most 350 ps | 199.8 ps mean (sign-off), 218.2 ps latest sink (own check) | sign-off clocks; `make check-clock` |
| Clock skew | within 80 ps | 24.8 ps (sign-off), 26.5 ps (own check) | sign-off clocks; `make check-clock` |
| SLVT share | at most 32% of cells | 5.3% | `make check-slvt` |
| Utilization over the L | 53% | 52.9% placed | flow figures, `make check-floorplan` |
| Outline | L, 1.6 by 1, notch a third by a quarter | 149.04 by 238.68 um (35,573 um2 box), notch 49.68 by 59.40 um | sign-off goals, `make check-floorplan` |
| Pins | request on the notch, response west, L2 east, ring and scan north and south at one x | met | `make check-floorplan` |
| Routing layers | M1 to M7 | M2 to M7 used | sign-off routing |
| Static IR drop | 2% per rail (4.6, 6.9, 3.5 mW macros) | 1.82% | sign-off ir |
| Power | at most 110 mW at TT on the workload | 104.6 mW | sign-off power, goals |
| Liberty arcs against the routed block | within 5 ps | worst 1.4 ps apart (SS), 0.9 (TT), 0.8 (FF) | `make check-views` |
| Hit throughput | 4,000 texels per kcycle | 4,000 | testbench, workload run |
| Rebind throughput | at least 3,950 texels per kcycle | 3,968 | testbench, rebind run |
| Hit latency | at most 14 cycles | 12 | testbench, all runs |
| Decode latency | 7 cycles + 1 per beat | 5 + 8 beats | testbench |
| Size | about 50,000 placed cells | 60,136 placed, 570 spares and their tie cells among them (growth by kind and unit in the specification's *Size*) | sign-off placement; `make cell-census` |
| Spare cells | about 1%, 30 um clusters | 570 (0.96%), every kind within 23.6 um of every site | `make check-spares` |
| Mutants and coverage | sign-off's bars | 96.7% of mutants and 90.0% of control mutants caught; lines 100.0%, branches 99.7% | sign-off mutants, coverage |
| DRC and LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |

Hold buffers number 1,276, 360 of them behind the input ports and 314 of those
behind the 257 L2 response inputs, against release 1.0's 550 at all inputs
(`make port-hold-buffers`). The first full pass (run 26) signed off with +1.4
ps of setup at SS on L2 data bits and 2,519 hold buffers (771 behind the L2
inputs); [runs/release_2_0_closure.rst](runs/release_2_0_closure.rst) records
the cause and the fixes.

## Status at commit ba8cbbb

Closed:

- The sources carry release 1.1's function at 800 ps. The RTL was changed at
  each cause that the first 800 ps placement listed and is frozen at cfa5336
  (the specification's section *Release 2.0: the 1.25 GHz grade*).
- The L2 input window is fixed at its cause in the flow. Hold on the L2
  response inputs is repaired once, on extracted wires, ahead of each input's
  fan-out, and the router no longer pads endpoints that meet the hold margin.
  No landing register was needed.
- The flow takes the port budgets per corner, as sign-off does, and its
  timing is set beside sign-off's on the same layout (`make correlation`).
- Design review G1 to G9 are closed ([doc/design_review.rst](doc/design_review.rst)).
  G6 closed with the response register in a strip by the west pins.
- Mutants 9, 96 and 109 of sign-off's draw survive and `make proofs` proves
  each invisible at its unit's ports. The assumption of 96's proof, the tag
  stage's stall low after each reset edge, is proved by `make
  proofs-tag-stall`. `make proofs proofs-catches` passed in full at this
  commit's RTL.
- The release run gave SIGNOFF PASS under the release bars, with the
  committed views equal to the rebuilt ones and run 37's record held within
  2%. `signoff/pending` is empty, as it was at release.

Open:

- The flow's timing reads every output port 21 ps or more worse than sign-off
  (the router's timer counts an output budget from the reference register's
  early clock arrival, sign-off's from its late one), so the fifteen scan
  lockup ports read about -6 ps in the flow and +23 ps at sign-off. Setup
  between registers and hold agree within -6.0 to +9.1 ps and -0.5 to +3.7 ps
  over the twenty worst endpoints.
- The extra draw of mutants (`--seed 2`) left three survivors: two are the
  mutants that `make proofs` proves invisible (a stale check that takes every
  footprint ahead for an allocation, and the hit FIFO written on the falling
  edge), and one makes the metadata lookup read the macro instead of the line
  buffer, two edges slower with the same result, which no rule bounds.
- Hold at FF has +3.6 ps of margin, against +8.6 ps on run 26, since the
  router no longer pads endpoints beyond the margin.
- Weaknesses of releases 1.0 and 1.1 still apply where they concern the same
  function ([doc/history.rst](doc/history.rst), *Weaknesses of releases 1.0
  and 1.1*).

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
| `make check-spares` | count, kinds, ties and spread of the spare cells, and with `SPARE_RELEASE=2.1` the used and free spares after the metal-only ECO; `make spare-list` lists the free ones |
| `make slack-table` | every placed endpoint below +50 ps by unit and start point; `make slack-table-cts` after the clock tree |
| `make port-hold-buffers` | hold buffers behind the input ports of the latest layout |
| `make l2-window` | each register that an L2 input reaches: slack with and without its hold cells, clock arrivals and distance from the pin |
| `make correlation` | the flow's twenty worst setup and hold endpoints beside sign-off's on the same layout (`CORRELATION_SIGNOFF` names the sign-off folder); `make correlation-catches` feeds it a malformed line |
| `make cell-census` | placed cells of the routed layout by unit and kind, and their area by kind, into `build/census/` (`CENSUS_DEF` names another layout's DEF); `make cell-census-catches` runs it on a small layout and three bad inputs |
| `make proofs` | the proofs of the surviving mutants, about an hour with `proofs-catches` |
| `make handoff` | the hand-off views and the spare list into `build/handoff/`; `make handoff-commit` copies the committed ones into `handoff/` |
| `make model` | the two protocol models (needs the Debian package `rumur`), outside CI |
| `make signoff` | the layout, its views and hand-off, the whole sign-off run (`SIGNOFF_ARGS=--release` for the release bars) and the own checks |

The project needs the installed sign-off command `signoff`, and only its
verdict SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence checking run on the tools listed, with their versions and the
step each runs, in [tools/README.rst](tools/README.rst). `build/` is a
working folder and is never committed.

CI runs the lock, design, testbench, coverage and mutant checks, the tag
array's unit testbench and its bad inputs, the flow through placement with
equivalence, the early sign-off run and the own checks with their bad inputs
([.ci/run](.ci/run)). On a clean clone of commit ba8cbbb with an empty HOME
it passed all 14 steps in 956 s, against its aim of 20 minutes, at lowered
priority while the release run built its layout beside it.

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
