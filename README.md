# Boomslang-TXC texel cache

`texel_cache` is the texel L1 cache of one shader core, built as a flat ASAP7
hard macro at 1.1 GHz and arrayed 96 times on the GPU. It takes one bilinear
footprint per clock from the address unit, returns the four RGBA8 texels of
each footprint in request order on a 144-bit valid/ready response, and fills
missing 8x8 tiles from L2 over a credit-based 256-bit port, decompressing
delta- and plane-coded tiles on the way in. Eight 256x64 banks hold the
tiles, a 128x64 two-port FIFO keeps hits in order behind misses, and a 64x256
macro caches the tile metadata.

![routed layout](doc/layout.png)

The picture (`doc/layout.png`, written by `make picture` from the final
layout and copied here) shows the L outline with the notch at the northwest,
the two bank columns east of it, the FIFO macro beside column A and the
metadata macro in the northeast corner.

## Targets and results

Figures come from run 11: the routed layout that the flow built from the RTL
of commit 7179cb1 (`DECODE_TEXELS` 8), and the whole sign-off run at commit
0051fb0 recorded in `runs/signoff.csv`, with the own checks on the same
layout. Timing and power that touch the SRAMs rest on their typical-only
views, so they are estimates.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 909 ps at SS with OCV | setup slack +24.6 ps | sign-off slack, func and shift, SS/TT/FF |
| Hold, SS and FF | 10 ps uncertainty | hold slack +8.0 ps (FF) | sign-off slack |
| Ring clock | 5 ns, asynchronous | met | sign-off slack, crossings |
| Port budgets | request 320 ps, response 365 ps, L2 500 ps, ring 2.5 ns | met | sign-off sdc and slack |
| Clock insertion | at most 350 ps | 199 ps mean, 215 ps worst sink | sign-off clocks; `make check-clock` |
| Clock skew | within 80 ps | 27 ps | sign-off clocks; `make check-clock` |
| SLVT share | at most 32% of cells | 3.5% | `make check-slvt` |
| Utilization over the L | 53% | 52.9% placed, 55.5% routed | `make check-floorplan`, ECO figures |
| Routing layers | M1 to M7 | M2 to M7 used | sign-off routing |
| Static IR drop | 2% per rail | 1.27% | sign-off ir |
| Liberty arcs against the routed block | within 5 ps | -4.7, -2.1, -1.8 ps (SS, TT, FF) | `make check-views` |
| North and south pins | same x, within one track | met | `make check-floorplan` |
| Hit throughput | 4000 texels per kcycle | 4000 | testbench, workload run |
| Hit latency | at most 14 cycles | 10 | testbench, all runs |
| Decode latency | 7 cycles + 1 per beat | 5 + 8 beats | testbench |
| Size | about 50,000 placed cells | 52,768 placed, 60,604 routed | flow figures, sign-off |
| DRC and LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Power | not bounded | 90.0 mW at TT on the workload | sign-off power |

## Status

The specification, the protocol models, the RTL at full size (frozen, see the
specification's *RTL freeze*), the testbench, the constraints in both modes
and the whole flow from synthesis to GDS, ECO stage and hand-off views are in
place. CI runs the lock, design, testbench, coverage and mutant checks, the
flow through placement with equivalence, the early sign-off run and the
project's own checks, each with its bad-input test.

**SIGNOFF PASS.** The whole sign-off run (run 11 in `runs/`) passed every
check that applies on the routed layout at commit 0051fb0, and the project's
own checks passed on the same layout. The signed-off views are the ones that
`make handoff` writes. Timing, power and IR drop that touch the SRAMs rest on
their typical-only views, and the SRAMs have no layout in the GDS, so those
figures are estimates until the memory compiler's views replace them.
`make signoff` then ran from a clean clone at commit 63a6b99, with the
pseudo-LRU test in the testbench. It rebuilt the same layout byte for byte
(the GDS apart from its time stamps), gave SIGNOFF PASS with 29 checks passed
(the record check within 2% of `runs/signoff.csv`, 18 of 20 control mutants
caught), and every own check passed, in 3,832 s on 8 threads including the
layout.

The second review of the plan (R14 to R18 in the design review) is closed.
R14 was a fault of the design: a cached cleared tile kept its old clear color
after a write, and a fill across a ring reset left a line of zeroed texels
valid. Every applied ring packet now invalidates the tags and metadata, and a
ring reset holds `req_ready` low until the cache is idle after it and then
does the same. R15 (a quarter-turned SRAM) was already met and the floorplan
check now fails it. R16 to R18 held for the design as built, which was left
alone, and their rules are in the specification. Each has a directed bench
case, and `make monitor` and `make bench-depth` watch the victim and fill-gap
rules, the second with a repair stage added between tag compare and resolve.
The testbench now also checks the pseudo-LRU replacement order.

Open items stand in `signoff/pending`, which is empty. Weaknesses found so
far, none of which fails a check:

- Two control mutants and one other survive. One inverts the clock of one
  descriptor register's clock gate, so the register loads on the falling
  edge. The other two load the metadata cache's address and way registers in
  every state rather than at the compare. By reasoning no port can show them:
  the ring packet is held stable across the whole handshake, and hit and
  victim stay constant from the compare until the lookup ends. That was not
  proved.
- Every applied ring write invalidates the whole cache, even one that leaves
  every cached tile valid (a descriptor of an unused surface, say). The misses
  that follow cost throughput that no target measures.
- In functional mode `scan_out` follows chain-end registers without reset, so
  it can be unknown after reset; the next copy's `scan_in` reaches only scan
  inputs. The unknown-output check watches the four functional control
  outputs only.
- Equivalence checking runs with scan held off, and with the pulse rule off
  because there are two clocks, so glitches and crossings are left to the
  crossing check and the testbench. Sign-off's RTL comparison rests 58 of
  42,469 points of the address generator's pitch multiply on random cycles.
- The R1 rule (a compressed tile's last sector waits for every earlier fill's
  last write) serializes compressed misses, at about one L2 round trip plus
  decode each. The requirements bound only latency, so this costs miss
  throughput that no target measures.
- The SRAM views are typical only, and the SRAMs are empty cells in the GDS.
  The LEF is a rectangle, so the notch is the integrator's to keep clear.
- The testbench does not check the order of sectors within one fill.
- The Liberty arcs are within 0.3 ps of the 5 ps limit at SS (-4.7 ps).

## Building

Every result rebuilds from this checkout and the installed tools with one
command each:

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make layout` | the same, then scan stitching, clock trees, routing, ECO and GDS |
| `make bench` | sign-off lock, design, testbench and mutant checks |
| `make ci` | what CI runs on every landing (`.ci/run`) |
| `make checks` | the project's own checks (unknown outputs after reset, scan shift, SLVT share, the monitor and the bench with a repair stage) |
| `make model` | the two protocol models (needs the Debian package `rumur`), outside CI |
| `make signoff` | the whole sign-off run on the routed layout |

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
