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
(800 ps), implemented anew from release 1.1's RTL. Its layout gave SIGNOFF
PASS (run 28), and the release bars have not been run. Releases 1.0 and 1.1
ran at 1.1 GHz and stay buildable from their commits (see *Earlier releases*).

![routed layout](doc/layout.png)

Run 26's routed layout, the one the committed flow builds (`make picture`).
The notch is at the northwest, the bank columns east of it, the FIFO macro
beside column A and the metadata macro in the northeast corner. Standard cells
are coloured by unit, and clock buffers, scan lockup latches and spare
clusters are drawn dark.

## Release 2.0 targets and results

**SIGNOFF PASS.** Run 28, the whole `signoff run` on run 26's layout (RTL
frozen at commit cfa5336, flow and hand-off views of commit aa29e6e, empty
pending list), passed 30 checks with the record of run 27 within 2%.
Figures are from run 27, the whole `signoff run --record` on the same layout,
in which every item of every check passed and the verdict was FAIL only
because the pending row left by run 24's setup miss no longer matched a
failure. Figures of the own checks are on the same layout, and a figure from
another run names it. Timing and power that touch the SRAMs rest on their
typical-only views, so they are estimates.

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

Hold buffers number 2,519, 802 of them behind the input ports (771 behind the
257 L2 response inputs), against release 1.0's 550 at all inputs
(`make port-hold-buffers`). The first full pass (run 23, sign-off run 24)
missed setup by 1.5 ps on two L2 data bits and had its clock pins off the
notch face. Both faults and their fixes are recorded in
[runs/release_2_0_first_pass.rst](runs/release_2_0_first_pass.rst).

## Status at commit f342a09

Closed:

- The sources carry release 1.1's function at 800 ps. The RTL was changed at
  each cause that the first 800 ps placement listed (the specification's
  section *Release 2.0: the 1.25 GHz grade*) and is frozen at cfa5336. It
  places at +24.4 ps with only the fifteen scan lockup ports below +50 ps.
- The tag array has a unit testbench for finding G1, and the design review of
  the changed plan is recorded, G1 to G9
  ([doc/design_review.rst](doc/design_review.rst)).
- Spare cells are placed and checked.
- The full pass runs from synthesis to GDS, hand-off views and sign-off, and
  the die box is a goal of the specification's locked limits.
- Run 26's layout gave SIGNOFF PASS in run 28, and `signoff/pending` is empty.
- The hand-off views in [handoff/](handoff/) are run 26's. The Liberty
  comparison (worst 1.0 ps), the hand-off SDC read, the spare check, the clock
  check and every check of `make checks` pass on them.

Open:

- Setup at SS has +1.4 ps of margin (runs 27 and 28), on L2 data bits into
  the metadata line buffer and the staging slots. Each carries hold delay
  cells that hold at FF asks for, and routing and sign-off moved these paths
  by several picoseconds between runs.
- The flow's own timing reads the fifteen scan lockup ports at -1.9 to
  -3.4 ps (runs 25 and 26), where sign-off reads them met, because the flow
  times all corners in one session and sign-off one at a time, with a
  different reference register.
- Design review G6 is open. The response register and skid stand in the bank
  channel, not by the response pins as the plan for release 2.0 asks.
- Mutants 9, 96 and 109 of sign-off's draw survive (29 of 30 and 18 of 20
  caught). `make proofs` proves each invisible at its unit's ports: the
  descriptor clock gate (9), the metadata address register (109) and the
  pitch multiply's valid without its reset (96), which the stage before it
  flushes during the reset. The proof of 96 assumes the tag stage's stall low
  after each reset edge, as the tag array's RTL gives it, and that assumption
  is argued, not proved.
- `make proofs` passed as one command at commit 9eeee4a's sources (six
  proofs, 56 minutes). `make proofs-catches` ran earlier on the same RTL
  without the new pitch proof's bad input, which passed on its own. The
  protocol models were not run again, because the tag pipeline's span did
  not change.
- The release bars (`--release`) have not been run on release 2.0.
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
| `make check-spares` | count, kinds, ties and spread of the spare cells; `make spare-list` lists them |
| `make slack-table` | every placed endpoint below +50 ps by unit and start point; `make slack-table-cts` after the clock tree |
| `make port-hold-buffers` | hold buffers behind the input ports of the latest layout |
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
([.ci/run](.ci/run)). On a clean clone of commit adbb492 with an empty HOME it
passed all 13 steps in 960 s, against its aim of 20 minutes, at lowered
priority while the hand-off views of run 26 were built beside it.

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
`git worktree add build/release-1.1 39e3208`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/integration.rst](doc/integration.rst): hand-off views, outline, clocks, timing, scan, spares and power for the core's owner
- [doc/history.rst](doc/history.rst): releases 1.0 and 1.1, their figures, sign-off and weaknesses
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their results
- [runs/README.rst](runs/README.rst): the table of layout runs and their records
