Protocol models
===============

The fill path and the tag pipeline of ``texel_cache`` are checked by two Murphi
models in ``protocol/``. The first follows the messages between the fill
sequencer and the L2. The second follows the tag array, the reference counts,
the hit FIFO and the fills one clock edge at a time, together with the ring
packets that make lines invalid. Both are explicit-state models at the smallest
size at which requests collide. They check ownership, data, order and deadlock.
Each fix of findings R1 to R6 of the *Design review*, each decision below that
the models showed to be needed, and each rule of release 1.1's invalidation by
surface can be removed by a switch so that the fault shows again.

``make -C protocol model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with two threads and a limit of five minutes. It
fails when a model reports an error or runs past the limit. ``make -C protocol
faults`` removes one fix at a time and passes only when the model then fails
with the expected error. Both build into ``build/protocol``.

L2 and fill model
-----------------

``protocol/l2_fill.m`` holds the miss queue of the fill sequencer, the L2 port
and the far end. Misses join the queue in allocation order, each with a tile
kind (cleared, compressed in n sectors, or raw) and with its metadata either
cached or missing. The sequencer issues the metadata request of a fill (on a
metadata miss) and then its sectors. Every request needs a credit and a
reserved landing place: the metadata line buffer, or a staging slot for a
sector. The far end takes requests into a buffer of ``L2_CREDITS`` entries,
returns one credit for each request it takes, and returns one beat per request
in request order. Credits and beats travel independently. Bank writes are made
only by the fill at the head of the queue: a cleared tile in one step, a raw
tile one sector at a time as each lands (freeing its slot), and a compressed
tile in one step once all its sectors have landed (freeing all its slots).

A core reset can come at any point of a trace, once per trace. It clears the
cache side and, with the fix of R6, the far end and the wires between them. The
two ends then leave reset in either order, as two synchronizers would release
them, unless the switch ``FAR_END_RELEASED_FIRST`` holds the cache until the
far end is out of reset.

============================================================ =======================================================
Check                                                        Fails when
============================================================ =======================================================
request reaches the L2 far end in reset                      the cache sends while the far end is in reset
request without a free far end buffer                        the far end's buffer is full when a request arrives
credit reaches the cache port in reset                       a credit pulse arrives while the cache is in reset
credit beyond ``L2_CREDITS``                                 a credit would raise the count above ``L2_CREDITS``
beat reaches the cache port in reset                         a beat arrives while the cache is in reset
beat of a request from before the core reset                 a beat answers a request that the reset dropped
beat without a reserved landing place                        a beat arrives with no request outstanding
beat out of request order                                    a beat does not answer the oldest request
metadata line buffer already reserved                        a second metadata request would share the buffer
last compressed sector lands while an earlier fill still     the decoder would not be free when the last sector
writes                                                       lands (R1)
staging slots accounted, one landing place per request,      the model's bookkeeping disagrees with the fills
credits conserved
every fill completes (liveness)                              a state is reached from which the queue cannot empty
============================================================ =======================================================

===================================== ============ =========================
Size                                  Model        Design
===================================== ============ =========================
L2 credits                            2            8
staging slots                         3            7
sectors of a compressed tile          1 to 3       1 to 7
sectors of a raw tile                 4            8
fills in the miss queue               3            one per allocated line
metadata line buffer                  1            1
core resets per trace                 1            any
===================================== ============ =========================

A raw tile keeps the property that matters, one sector more than there are
slots. The model leaves out addresses and data, the L2 latency and the decode
beats (a compressed tile is written in one step), the replacement in the
metadata cache and tiles that share one metadata sector, and the reserved codes,
which are filled as raw. Both ends enter reset at the same step. In the
hardware a transfer that crosses the entry window is dropped by the end already
in reset, and the other end drops its own record as it enters reset, because
the minimum ``rst_n`` width of four edges puts both ends in reset together. A
second reset adds no state, because a reset leads back to the initial state.

Tag pipeline model
------------------

``protocol/tag_pipeline.m`` has one rule per edge of ``clk``, which moves every
stage at once. Its inputs at each edge are the request (a tile or none), the
surface of the footprint that resolves at that edge, ``rsp_ready``, and whether
the fill at the head of the fill queue writes its first beat. A footprint's
surface is read only where it resolves, so the model takes it there as an input
and does not carry it through the compare stages. Ring packets are separate
rules, described below.

=============================== ================ ============================================
Register or table               Plan edge        Contents
=============================== ================ ============================================
``compare``                     4                footprint in the tag compare cycle
``span[1]`` to ``span[DEPTH]``  5                compare results; ``span[DEPTH]`` resolves,
                                                 allocates, takes references and writes tags
``written``                     6                footprint being written into the FIFO
``fifo``                        FIFO macro       footprints in order, no bypass
``head``                        7                FIFO read data, head check
``reader``                      8                bank addresses, bank read captured at 9
``responses``                   10               response register and one skid entry
``lines``                                        state, tag, owner, reference count, and
                                                 the texels the banks hold (tile, surface
                                                 that filled them, still current or not)
``least_recent``                                 pseudo-LRU bit of the set
``fills``, ``beat``                              fill queue in allocation order with the
                                                 surface of each fill, write beat of the
                                                 head fill
``dropping``                                     lines that the applied packet makes
                                                 invalid at the next edge
=============================== ================ ============================================

The plan edges are those of the hit path table (*Boomslang-TXC texel cache*,
section Hit path). ``DEPTH`` is the number of footprints between tag compare
and tag write, 1 in the plan. The make target runs the model at depth 1 and at
depth 2, the second standing for one repair stage. The request registers and
address generation (edges 0 to 3) add no interaction with the tags, so a
footprint enters ``compare`` as it is accepted.

The stalls are the ones the plan states. A footprint in ``span[DEPTH]`` with a
miss takes a way that is invalid, or valid with a zero count, never pending,
the pseudo-LRU way first. With none, or with the FIFO write stage still full,
it holds, and every stage up to it holds too. The head leaves for the reader
when its line is valid. The bank read is captured when no write beat holds the
banks and the response register and skid entry have room. The reference is
released at that capture. Each fill writes two beats on consecutive edges, in
allocation order, and its line becomes valid at the edge of its last beat.

Invalidation by surface
~~~~~~~~~~~~~~~~~~~~~~~

A line's owner is the surface of the footprint that allocated it, written with
the tag. A hit from either surface leaves the owner unchanged. The fill queue
carries the owner with each fill, and the last beat records it with the texels.

Two surfaces are modelled. The ring packets are an invalidate and a write to
BASE, SIZE, PITCH, META or CLEAR of either surface. A packet is applied only
while the cache is idle, with no footprint in any stage, the FIFO, the reader
or the response register, and no fill queued. The lines that it drops become
invalid at the next edge, which accepts no request because ``req_ready`` is
still low. The constant ``DROP_BY_OWNER`` selects the rule:

=================================== ============================ =============================
Packet                              ``DROP_BY_OWNER`` true (1.1) ``DROP_BY_OWNER`` false (1.0)
=================================== ============================ =============================
write to BASE, META or CLEAR of S   lines whose owner is S       every line
write to SIZE or PITCH              none                         every line
invalidate                          every line                   every line
=================================== ============================ =============================

The make target runs the model under both rules, the 1.0 rule at depth 1 only.
A write to BASE, META or CLEAR of S marks the texels of every valid line filled
by S as no longer current. The flag stands for a descriptor version per
surface compared with the version at the fill. A version kept modulo 2 per
surface multiplied the state count at depth 1 by four in a trial run (403,800
states against 100,956).

The property that makes the 1.1 rule safe is that every valid line holds
texels filled by its owner under the owner's current BASE, META and CLEAR,
except at the edge between an apply and its drop. A write to S then leaves no
stale line, because every line it leaves valid belongs to another surface. The
apply waits for an idle cache, so the drop never meets a pending line or a
line with a reference, which the drop checks.

=============================================================== ===================================================
Check                                                           Fails when
=============================================================== ===================================================
line refilled while referenced (ownership)                      a way is allocated while a footprint that will still
                                                                read it holds it
bank read returns another tile (data)                           the banks hold another tile than the one the
                                                                footprint was allocated or hit for
bank read returns texels of an old descriptor                   the texels were filled before a write to BASE, META
                                                                or CLEAR of the surface that filled them
bank read of a line that is not valid                           the read is captured before the fill's last beat
response out of request order (order)                           a response carries another order tag than expected
no tile resident in two ways                                    two non-invalid ways of the set hold the same tag
reference counts match the footprints holding them              a count differs from the footprints that hold the line
pending lines are queued for a fill                             a pending line has no fill queued
valid lines filled under the current descriptor of their owner  outside a drop edge, a valid line holds texels that
                                                                another surface filled, or that are not current
line dropped while referenced or pending                        a drop makes invalid a line that is pending or has
                                                                a reference
every accepted footprint responds (liveness)                    a state is reached from which the pipeline cannot
                                                                empty
deadlock                                                        no edge changes the state
=============================================================== ===================================================

================================ ================ ==================================
Size                             Model            Design
================================ ================ ==================================
sets, ways                       1, 2             16, 4
distinct tiles                   3 (symmetric)    any
surfaces                         2 (symmetric)    16
tiles per footprint              1                1, 2 or 4
FIFO entries                     2                128
write beats per fill             2                4 (8 with ``DECODE_TEXELS`` = 8)
response register and skid       2 entries        as built
order tag                        1 bit            16-bit ``req_tag``
================================ ================ ==================================

The model leaves out footprints of two or four tiles and so the interaction of
several sets through one footprint, the banks as separate resources (every write
beat blocks the read), the L2 latency (a fill may write its first beat at any
edge after its allocation, earlier than the hardware can), the back-pressure of
the miss queue (``miss_ready``), the address generation and the core reset,
whose outcome is the initial state. A one-bit order tag finds a lost, repeated
or swapped response among neighbours, which are the faults of a FIFO bypass.

For release 1.1 it also leaves out the metadata entries that a write drops
(the L2 and fill model takes each fill's metadata as cached or missing), the
ring and the drain handshake (a packet may apply at any idle state), the ring
reset with its zeroed descriptors and pending flush, and registers 5 to 7,
which act as SIZE does. Memory rewritten under a surface is not modelled, and
the data check relies on the specification's rule that surfaces over the same
tiles share their metadata and clear color.

Decisions
---------

The plan leaves the following open. The models take them as stated, and the
specification must state them too.

L2 port and fill sequencer:

- The sequencer issues requests in allocation order, so a compressed tile's
  held-back last sector also holds back every request of the fills behind it.
  A sequencer that lets later fills pass it can fill every staging slot with
  sectors that wait behind the held-back tile, which deadlocks (switch
  ``IN_ORDER_ISSUE``).
- The metadata of a fill is looked up when the fill reaches the issue point,
  after the metadata of every earlier fill has landed. At most one metadata
  request is outstanding, and the line buffer is freed as its beat lands.
- A compressed tile frees its staging slots with its last bank write, because
  the decoder reads the staging window through every beat. A raw sector frees
  its slot with its own write.
- The far end leaves reset no later than the cache port, so that the cache's
  first request after reset never reaches a far end in reset (switch
  ``FAR_END_RELEASED_FIRST``). The specification must give the last ``clk``
  edge after ``rst_n`` rises at which the far end may still be in reset, and
  the first edge at which the cache may issue an L2 request.
- Both ends of the L2 port are in reset together at some edge of every core
  reset, which the minimum ``rst_n`` width assures.

Tag pipeline:

- The victim is the pseudo-LRU way when it can be allocated, and otherwise the
  lowest-numbered way that can. With four ways the tree walk needs the same
  rule for a pseudo-LRU leaf that cannot be allocated.
- The pseudo-LRU bits are updated at the resolve edge, for hits and
  allocations alike.
- A footprint writes its tags and takes its references only at the edge at
  which it leaves the resolve stage, for all its tiles at once. A stalled
  footprint writes nothing, so forwarding never has to act during a stall. The
  compare result is taken at the edge at which the footprint leaves the compare
  stage.
- The tag write of the resolve edge reaches the footprint being compared and
  every compare result between compare and resolve. A hit on the evicted way
  becomes a miss, and a miss on the allocated tile becomes a hit on the new
  way.
- A stall at the resolve stage holds every stage from the request register to
  it, bubbles included. A full FIFO holds the FIFO write stage, which holds the
  resolve stage.
- A hit on a pending line takes its reference at once and waits at the head.
- A line is valid from the edge that captures its last write beat, so its head
  check passes in the next cycle and its read is captured one edge later.
- An invalidate waits until the pipeline, the FIFO, the response register and
  the fill queue are empty.

Results
-------

Run with rumur 2025.02.02 and GCC 12.4, two threads, by ``make -C protocol
model`` with the release 1.1 model. The whole target took 138 s of wall time,
generation and compilation included, with a peak resident memory of 102 MB.

================================================ ========= ============ ============
Model                                            States    Rules fired  Run time
================================================ ========= ============ ============
``l2_fill``                                      459,812   1,649,073    8 s
``tag_pipeline``                                 100,956   1,845,932    15 s
``tag_pipeline``, depth 2                        402,452   7,367,340    72 s
``tag_pipeline_drop_all`` (1.0 rule, depth 1)    100,892   1,845,520    19 s
================================================ ========= ============ ============

No model reports an error. In each model most of the run time goes to the
liveness proof, after the exploration. The tag pipeline has about twice the
states of release 1.0's model without surfaces (51,900 at depth 1 and 206,412
at depth 2 in the same target before the change). A single run of the 1.1 tag
pipeline with four tiles and a FIFO of three entries, made by editing the two
constants, found no error in 220,572 states (64 s).

``make -C protocol faults`` runs each variant with one thread, so that the
breadth-first trace is the shortest one and repeats exactly. The traces are in
``build/protocol/VARIANT.log``.

============================ ================================ ===================================================== ====== =======
Switch set false             Variant                          Error                                                 Steps  States
============================ ================================ ===================================================== ====== =======
``FIX_R1``                   l2_fill_without_r1               last compressed sector lands while an earlier fill    5      3,579
                                                              still writes
``FIX_R6``                   l2_fill_without_r6               credit reaches the cache port in reset                5      2,849
``FAR_END_RELEASED_FIRST``   l2_fill_far_end_late             request reaches the L2 far end in reset               4      2,630
``IN_ORDER_ISSUE``           l2_fill_out_of_order             deadlock                                              20     460,035
``FIX_R2``                   tag_pipeline_without_r2          line refilled while referenced                        7      5,058
``FIX_R3``                   tag_pipeline_without_r3          reference counts match the footprints holding them    5      121
``FIX_R4``                   tag_pipeline_without_r4          deadlock                                              2      7
``FIX_R5`` (depth 2)         tag_pipeline_depth2_without_r5   no tile resident in two ways                          5      53
``OWNER_KEPT_ON_HIT``        tag_pipeline_owner_from_hit      valid lines filled under the current descriptor of    5      154
                                                              their owner
``WRITE_DROPS_LINES``        tag_pipeline_write_drops_nothing valid lines filled under the current descriptor of    9      42,805
                                                              their owner
``APPLY_WHEN_IDLE``          tag_pipeline_apply_busy          line dropped while referenced or pending              5      207
============================ ================================ ===================================================== ====== =======

The whole target took 74 s of wall time. Removing the R3 fix adds a bypass
that writes the head register whenever the FIFO pointers are equal. The
deadlock of ``IN_ORDER_ISSUE`` is reported after a core reset, because the
reset rule keeps every earlier state from standing still.

``OWNER_KEPT_ON_HIT`` set false makes a hit write its surface into the owner.
In the trace a footprint of surface S allocates a tile, and a footprint of
surface T hits the line at the edge of the fill's last beat, so the line holds
S's texels under T's ownership and a later write to S would leave them valid.
``WRITE_DROPS_LINES`` set false makes a write to BASE, META or CLEAR drop
nothing, and the trace ends with a write to BASE of the surface that filled the
only valid line. ``APPLY_WHEN_IDLE`` set false lets a packet apply at any
state, and the shortest trace applies an invalidate at the edge after a
footprint allocated a line, which is still pending and referenced. The check on
the bank read does not fire first in any of these. It was seen to fail in a
separate run, with ``WRITE_DROPS_LINES`` false and the invariant on valid lines
deleted, after 16 steps and 112,960 states. That run is not part of the target.

Counterexamples as tests
------------------------

Each counterexample below is a scenario that the testbench must run. Edges are
counted from the acceptance of the first footprint at edge 0, and tiles named
alike are the same tile. The edges are the model's, in which a fill can write
its first beat at the edge after its allocation. The testbench keeps the order
of the events and lets the L2 latency it drives set their edges.

R1, decode behind a cleared fill
  Footprints at edges 0 and 1 miss on tile X (cleared, metadata cached) and
  tile Y (compressed in one sector, metadata cached). The L2 answers at its
  shortest latency and returns each credit at once. Without the fix, Y's
  sector lands while X's clear-color beats are still being written. The
  testbench checks that ``decode_latency_cycles`` of Y is at most seven plus
  one per beat. The same run repeats with Y of 1 to 7 sectors, with two
  compressed tiles back to back, and with a raw tile ahead of Y.

R6, core reset with requests outstanding
  A footprint misses on a tile whose metadata is not cached, and the metadata
  request leaves the cache. ``rst_n`` falls while that request is outstanding,
  before the L2 returns its credit or its beat. The testbench's L2 is reset
  with ``rst_n`` and drops that request. Without the fix the credit reaches
  the cache while it is in reset. After reset a footprint is accepted at the
  first edge allowed (edge 4 after ``rst_n`` rises) and misses on a tile whose
  metadata is not cached, and the L2 returns the credit for its first request
  in the next cycle. The testbench checks that no pre-reset request is
  answered, that the cache issues up to 8 requests without waiting for a
  credit, and that every post-reset footprint gets exactly one response, in
  order.

Far end released late
  ``rst_n`` rises and the testbench's L2 leaves reset at the latest edge that
  the specification will allow. A footprint accepted at edge 4 misses in the
  tags and in the metadata cache. The testbench checks that the first
  ``l2_req_valid`` after reset comes no earlier than that edge and that the
  footprint is answered. Without the rule the request is dropped by the far
  end and the fill never completes.

Sequencer order behind a held-back sector
  Footprints at edges 0, 1 and 2 miss on tile X (cleared), tile Y (compressed
  in one sector) and tile Z (raw), all with metadata cached, with credits to
  spare. The testbench checks that the L2 sees Y's sector request before any
  of Z's, and that all three footprints are answered in order. A sequencer that
  let Z pass would give Z's sectors every staging slot while Y's sector waits
  for X, and nothing would complete.

R2, head read waiting while its line is taken
  Footprints A (tile T1), B, C and D (tile T0), E (tile T2) and F (tile T1),
  all in one set, are accepted at edges 0 to 5. A and B miss, and C and D hit
  B's pending line, holding it. A's tile is cleared and is written at once, so
  A passes its head check at edge 8. At edge 9, A's bank read edge, the first
  write beat of B's fill takes the banks, so A stays in the reader. E, which
  missed at its compare at edge 8, resolves at edge 9, and the only way with a
  zero count is A's, but A still holds it. The testbench checks that A returns
  T1's texels and that E waits until A's read is captured. In the four-way
  design two further misses on tiles of the same set, with their fills delayed
  by the L2, pin the other two ways. The scenario runs a second time with
  ``rsp_ready`` low and the response register and skid full in place of the
  write beat.

R3, footprint arriving as the FIFO empties
  Footprints A, B, C and D on one new tile are accepted at edges 0 to 3 and
  the fill is delayed. A reaches the head register with the FIFO empty and
  waits there for its line. At the next edge B, a hit on the pending line, is
  at the FIFO write with the pointers still equal, and a bypass writes B over
  A, so A's response is lost. The testbench checks that A, B, C and D are
  answered once each, in order, when the fill completes. The review's drain to
  empty with request gaps of 0 to 3 cycles runs beside it.

R4, first miss into invalid ways
  The first footprint after reset misses, and every way of its set is invalid.
  Without the fix it stalls for good at edge 5. The testbench checks that it is
  answered, after reset and again as the first footprint after an invalidate.

R5, repeated new tile at depth 2
  With one repair stage, footprints A, B and C on one new tile T are accepted
  at edges 0 to 2. B compares while A is still in the repair stage, and both
  miss. A allocates T, and B, which the tag write does not reach in the repair
  stage, allocates T a second time. The testbench checks that the L2 sees
  exactly one request sequence for T, that B and C are hits on A's line, and
  that no tile is resident in two ways. The review's stream that enters a new
  tile every other footprint runs at the final depth.

Release 1.1, owner kept on a hit
  A footprint of surface S misses on tile X at edge 0. Footprints on X of S at
  edge 1 and of T at edge 2 hit, T's as the fill's last beat is written. Once
  the cache is idle, T's CLEAR is written with its current value, and T's next
  footprint on X must hit. S's CLEAR is then written with its current value,
  and the next footprint on X, from either surface, must miss. Rewriting the
  same values keeps the two surfaces' clear colors equal, as surfaces over the
  same tiles require. With the owner taken from the hit, the first write would
  drop X and the second would leave S's old texels cached. The testbench tells
  a hit from a miss by its latency, 10 edges for a hit.
