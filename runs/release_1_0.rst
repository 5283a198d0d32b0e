Release 1.0
===========

Release 1.0 is commit f37a5bf. It holds the layout of run 13: the flow of
commit a2ef7c2 with the hold repair of *Hold repair at its cause*, and the
documents and hand-off views of that layout.

Release run
-----------

A clean clone of f37a5bf, with ``build`` linked to an empty folder, ran::

  make signoff SIGNOFF_ARGS=--release
  make proofs proofs-catches

The first command rebuilt the layout from synthesis, wrote the views and the
hand-off, ran ``signoff run signoff/texel_cache.toml -j 8 --release`` and then
the own checks (``make checks check-clock check-views check-floorplan
check-handoff``). It took 3,450 s on 8 threads. The proofs ran beside it on
two threads in 1,330 s.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  slack        36 of 36 items passed, 514 s
  PASS  drc          3 of 3 items passed, 2268 s
  PASS  mutants      2 of 2 items passed, 2372 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS texel_cache: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars were applied (nothing open), the lock equalled the
specification's limits, the seven committed views in ``handoff/`` equalled the
rebuilt ones byte for byte, and all 20 recorded figures lay within 2% of
``signoff.csv``. The DEF, netlist, SPEF, LEF and Liberty equal run 13's byte
for byte. Every own check passed:

================================ =============================================
Check                            Result
================================ =============================================
Unknown outputs after reset      none, on the RTL and the routed netlist
Scan shift                       16 of 16 chains (913 flops each on clk, 58 on
                                 ring_clk)
SLVT share                       1,202 of 55,518 cells (2.2%)
Monitor and repair-stage bench   10 of 10 runs each, smallest fill gap 14
Clock insertion and skew         213.1 ps and 23.4 ps
Liberty arcs                     -4.0, -2.2, -1.9 ps at SS, TT, FF
Floorplan                        8 of 8
Hand-off SDCs                    both read with no error or warning
Mutant proofs                    3 proved, 3 bad cases failed as expected
================================ =============================================

Every figure of the README's table equals the release run's: setup +16.5 ps
(SS), hold +6.5 ps (FF), IR drop 1.27%, power 89.7 mW, cell area 9,395 um2,
clock insertion 213 ps at the latest sink and skew 23 ps, die area 34,012 um2
within the outline goal, 29 of 30 and 18 of 20 control mutants caught, coverage 99.7% of
lines and 99.3% of branches, and the bench's 4,000 texels per kcycle, hit
latency 10 and decode latency 13 with 8 beats.

Views
-----

The LEF, the three Liberty models, the two SDCs and the scan order are
committed in ``handoff/``. The others are not committed; their SHA-256 from
the release run:

====================== ================================================================
File                   SHA-256
====================== ================================================================
``texel_cache.gds``    56c3d060c1fd188cb0c73933322f055a9bdaf50e65de508d975eaee902fbbd49
``texel_cache.v``      2afb05ce0c009ad48578648aeb289eae702f867f555a692605917edc28f1737c
``texel_cache.spef``   d71adf72ec94698a0c8808d8f949008e422b7002f12ed1d243e7221f110e3f57
====================== ================================================================

The GDS carries the time it was written, so a rebuild gives another checksum
for the same layout; the netlist and SPEF rebuild to the same sums.

Extra draw
----------

The mutant and DRC checks ran once more on the same layout with another
sample (``signoff run signoff/texel_cache.toml --only mutants,drc --seed 2``).

DRC passed with no judged marker. The deck ran on another 72 of the die's
360 windows and found 33,165 markers in 13 rules that stock blocks break too,
the same rules as run 13 less GATE.S.1.

The mutant check passed its bars, 27 of 30 and 18 of 20 in control logic,
with five survivors, none of them among the first draw's. Each got a better
test or the reason why none can exist (commit 762d2ef, after the release):

======= =================================================== ==================================
Mutant  Change                                              Outcome
======= =================================================== ==================================
100     the ring node accepts words while a packet is held  caught by a new case of the ring
                                                            run: stray words while the packet
                                                            is held
12      the clock gate of metadata entry 15 never opens     caught by a new check of the sets
                                                            run: a full metadata cache makes
                                                            no new metadata request
0       a metadata lookup that hits the line buffer in way  survivor: the lookup takes two edges
        2 reads the macro instead                           more and returns the same code, a
                                                            latency that no rule of the
                                                            specification fixes
99      the tag array takes an older footprint's            proved: no port of the tag array
        allocation as stale without its history bit         sees it (``make proofs-tag-stale``)
17      the hit FIFO writes on the falling edge             proved: no read of the FIFO sees it
                                                            under the request and tag stages
                                                            (``make proofs-fifo-write``)
======= =================================================== ==================================

Mutants 99 and 17 were later proved by induction, each beside the original
unit with shared free inputs, the FIFO under the address generator and tag
array as built (``make proofs``, which now includes both; about 23 minutes for
the two with their bad inputs on a loaded machine). Each proof fails on a
change that a port shows (``make proofs-catches``: the stale check ignoring
the way, and the falling-edge write with a read address bit flipped). The
limits: the tag array proof covers one compare stage, as built, and the FIFO
proof starts comparing read data at the first read after reset and takes
the tag array's lookup fields as free inputs. Mutant 0 changes only the
unit's result timing, which a unit proof would show and which no rule of the
specification or the interface fixes at the ports, so it stays a survivor;
a unit simulation showed 5 edges for a way-2 buffer hit against 3, with the
same codes. With the new cases the same draw catches 28 of 30 and 19 of 20.
