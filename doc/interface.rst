Boomslang-TXC interface
=======================

This is what ``texel_cache`` shows at its ports and registers. It is complete
enough to verify the block from, and states the outcome, or that the order is
free, wherever two requests can meet on one address or resource. Formats and
internal structure are in the specification (*Boomslang-TXC texel cache*).

Conventions
-----------

All ports except the ring ports are in ``clk``. Edges are rising edges of the
port's clock. A transfer on a valid/ready port happens at an edge that samples
both valid and ready high. An event "at edge E" is a register loaded at E; its
output is seen from just after E until just after the next edge. Outputs are
registered.

Ports
-----

============== ===== ===== =====================================================
Port           Dir.  Bits  Meaning
============== ===== ===== =====================================================
clk            in    1     core clock, 800 ps
rst_n          in    1     core reset, active low, asynchronous to all
ring_clk       in    1     ring clock, 5 ns, asynchronous to ``clk``
ring_rst_n     in    1     ring reset, active low
scan_en        in    1     scan shift enable, 0 in functional mode
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs
req_valid      in    1     footprint request valid
req_ready      out   1     request accepted at this edge if valid
req_surface    in    4     surface index
req_u          in    14    x of the footprint's top-left texel
req_v          in    14    y of the footprint's top-left texel
req_tag        in    16    returned unchanged with the response
rsp_valid      out   1     response valid
rsp_ready      in    1     response taken at this edge if valid
rsp_texel      out   128   texel k in bits 32k + 31 to 32k
rsp_tag        out   16    the request's tag
l2_req_valid   out   1     one sector request
l2_req_addr    out   35    sector address, byte address bits 39:5
l2_req_credit  in    1     one request credit returned
l2_rsp_valid   in    1     one sector returned
l2_rsp_data    in    256   the sector, byte 0 in bits 7:0
ring_in_valid  in    1     ring word valid (``ring_clk``)
ring_in_data   in    16    ring word (``ring_clk``)
ring_out_valid out   1     forwarded ring word valid (``ring_clk``)
ring_out_data  out   16    forwarded ring word (``ring_clk``)
============== ===== ===== =====================================================

Requests and responses
----------------------

A request names a 2x2 footprint by its top-left texel (``req_u``, ``req_v``) on
surface ``req_surface``. The texels are clamped to the surface, x0 = min(u,
W-1), x1 = min(u+1, W-1), y0 = min(v, H-1), y1 = min(v+1, H-1), and texel k of
``rsp_texel`` is (x0,y0), (x1,y0), (x0,y1), (x1,y1) for k = 0 to 3. A texel is
RGBA8 with R in bits 7:0 and A in bits 31:24.

Every accepted request gets exactly one response, in acceptance order.
``rsp_valid``, ``rsp_texel`` and ``rsp_tag`` stay stable while ``rsp_valid`` is
high and ``rsp_ready`` is low. ``req_ready`` does not depend on ``req_valid``.
It is low while the FIFO could overflow, while the tag stage waits for a free
way, while a footprint that misses waits at the tag stage for the miss queue,
which takes a footprint's misses only while four of its eight entries are free
(the misses issued one cycle earlier, not yet in the queue, share those four),
while a ring packet waits to be applied, and in reset.

With ``rsp_ready`` high and every tile resident, one footprint is accepted and
answered every cycle. A hit accepted at edge 0 with nothing older outstanding
and ``rsp_ready`` high has ``rsp_valid`` loaded at edge 12.

The texel value of tile (tx, ty) at (x, y) inside it comes from memory at the
tile address BASE + ty x PITCH + tx, as the specification's fill formats say.
The cache does not snoop memory: a tile once filled keeps its data until it is
made invalid or its line is reused, so the memory image must not change while
a tile may be cached ("Ring and registers" gives the rule for each release).

L2 port
-------

``l2_req_valid`` high at an edge is one request for the sector at
``l2_req_addr``. The cache leaves reset holding 8 credits, spends one per
request, and regains one at each edge that samples ``l2_req_credit`` high. It
never has more requests outstanding than credits allow. The L2 answers each
request with one ``l2_rsp_valid`` beat, in request order, at any edge after the
one that sampled the request, and may return its credit at any edge after that
request too, independently of the data. There is no back-pressure on
responses.

For each missed tile, the metadata sector (if its metadata is not cached) is
requested before any sector of the tile. A cleared tile needs no sector, a raw
tile requests sectors 0 to 7, and a compressed tile of n sectors requests
sectors 0 to n - 1. The last sector of a compressed tile is requested no
earlier than the edge at which every earlier fill's last beat is written.
Sector requests are issued in allocation order: a footprint's tiles in the
order of their first texel k, and a tile's sectors from 0 up. A later tile's
metadata request can come before an earlier tile's sector requests.

Ring and registers
------------------

Registers are written by ring packets of three words (format and register map
in the specification). Each word is sampled at a ``ring_clk`` edge with
``ring_in_valid`` high, the three words on consecutive edges. The controller
sends the next packet only after the previous one has come back, so a copy
holds at most one. A write or invalidate packet, and in release 2.1 an
invalidate-surface packet, is forwarded, unchanged and on three consecutive
edges, once this copy has applied it. A packet with another operation is
forwarded without effect, at once: its first word leaves at the ring edge that
samples its third word.

A packet is applied only when no request is in the cache and no fill is
pending. From the third ``clk`` edge after the ring edge that samples the
packet's last word (the fourth where the synchronizer takes a cycle more) until
it is applied, ``req_ready`` is low. It rises at the edge after the applying
edge, and with no fill pending the applying edge is the second edge after the
last response has left. A packet is applied at the first edge at which the
cache is idle, which on an idle cache can be the edge at which ``req_ready``
falls. A request accepted before that edge sees the old state, and a request
accepted at it or later the new state. An invalidate makes every
cached tile and metadata sector invalid, so later requests fetch from memory
again. What an applied write or invalidate-surface packet makes invalid
depends on the release:

======== ============================================ ==========================
Release  Applied packet                               Made invalid
======== ============================================ ==========================
1.0      write to any register of any surface         every cached tile and
                                                      metadata sector
from 1.1 write to BASE, META or CLEAR of surface S    every tile whose line S
                                                      allocated, and every
                                                      metadata sector
from 1.1 write to SIZE or PITCH, or register 5 to 7   nothing
2.1      invalidate surface S (operation 3)           every tile whose line S
                                                      allocated, and every
                                                      metadata sector
======== ============================================ ==========================

Either way a changed clear color or descriptor is seen by every later request
of that surface, on cached and uncached tiles alike, provided that no other
surface shares its tiles. In 1.1 a line belongs to the surface whose footprint
missed on it, and a hit from another surface does not change that. A write to
another surface, or to this surface's SIZE or PITCH, leaves its tiles cached,
and their hits keep the 12-edge latency. Surfaces over the same tiles must
change BASE, META and CLEAR together: after a write to one of them the same
register of every other must be written, or an invalidate sent, before any of
them is read again.

An invalidate-surface packet names S in word 0 bits 11:8. Its register number
and data words are ignored, and it writes no register. It is applied as a
write is, with the same drain, and drops exactly what a write to S's BASE
drops. A copy of release 2.0 or earlier takes operation 3 for a no-op. It
forwards the packet at once, without the handshake, and drops nothing.

The memory rule follows. In 1.0 memory may be rewritten before any applied
packet, since every packet drops every cached tile. In 1.1 memory rewritten
under a tile (its sectors or its metadata) must be followed, before the tile
is read again, by a write to BASE, META or CLEAR (the same value will do) of
every surface that has read the tile since the last invalidate, narrowed,
moved and retired surfaces included, or by an invalidate. In 2.1 an
invalidate-surface packet for such a surface does in place of its write.

Unwritten surfaces read as all-zero descriptors: a 1x1 surface at tile
address 0, pitch 0, metadata base 0 and clear color 0. Their requests are
served like any other.

Resets
------

================================ ==============================================
Event                            Outcome
================================ ==============================================
``rst_n`` low                    at the third ``clk`` edge that samples it
                                 low the core's registers load their reset
                                 values: ``req_ready`` is low as that edge
                                 samples it, so no request is taken there, and
                                 ``rsp_valid`` and ``l2_req_valid`` are low
                                 from the fourth. Every request and fill is
                                 dropped without a response, every tile and
                                 metadata sector invalid, 8 L2 credits.
                                 Descriptors and ring are unaffected.
``rst_n`` rises before edge 1    ``req_ready`` is high from edge 3; the first
                                 request can be accepted at edge 4
``ring_rst_n`` low               from the third ``ring_clk`` edge that samples
                                 it low the ring node is in reset and drops its
                                 packet; from the third ``clk`` edge that
                                 samples it low every descriptor is zero, and
                                 stays so until written again, and from the
                                 fourth ``req_ready`` is low. Each request
                                 accepted before still gets exactly one
                                 response, in order, with unspecified texels if
                                 it was in flight when the descriptors changed.
``ring_rst_n`` rises             ``req_ready`` stays low until the first edge
                                 after the synchronized reset at which no
                                 request is in the cache and no fill is
                                 pending. Every cached tile and metadata
                                 sector is made invalid at that edge, and
                                 ``req_ready`` rises at the next one.
``ring_rst_n`` rises before      ring words sampled at ring edges 1 to 2 are
ring edge 1                      ignored; a packet may start at ring edge 4
================================ ==============================================

``rst_n`` must be held low for at least four ``clk`` edges and ``ring_rst_n``
for at least four ``ring_clk`` edges. Neither reset has a minimum high time.
The L2 far end is reset by ``rst_n`` as well: it drops every outstanding
request and returns no credit or data for them, and it must leave reset no
later than the cache's first accepting edge. A request accepted in the two
``clk`` edges after ``rst_n`` falls may or may not be answered. Both resets
are asynchronous, so an edge close to which one falls may or may not count as
sampling it low. Where ``rst_n`` falls that close to an edge, the core's
registers can load their reset values one edge later than counted above,
with ``req_ready`` low as that edge samples it, and a request accepted in the
three edges after the fall may or may not be answered.

Where requests meet
-------------------

============================================ =================================
Case                                         Outcome
============================================ =================================
Same tile in consecutive footprints          one fill; the later footprints
                                             are hits on the pending line and
                                             wait in order
Hits behind a miss                           wait in order behind it, even to
                                             resident lines
Footprint across two or four tiles           every tile looked up; each miss
                                             filled in allocation order
Fill write beat and a read on one bank       the write goes first; the read
                                             waits one cycle per beat
A footprint that must allocate in a set      it waits at the tag stage, and
whose every way is referenced or pending     ``req_ready`` falls until a
                                             reference is released
128 footprints between acceptance and the    ``req_ready`` low until one is
FIFO read                                    read from the FIFO. With
                                             ``rsp_ready`` low at most 135 are
                                             taken and unanswered: 128, three
                                             in the bank reader's waiting
                                             slots and four in the response
                                             register and its skid buffer
``rsp_ready`` low                            responses wait, in order; nothing
                                             is lost or repeated
L2 credits exhausted                         requests wait for a credit
Ring write or invalidate during traffic      applied between requests, as in
                                             "Ring and registers"; the tiles
                                             it makes invalid are refetched
                                             after it (1.0: every tile)
Cleared tile cached, clear color rewritten   the next footprint reads the new
                                             color from every tile it touches
Coordinates beyond the surface               clamped to the last row or column
Reserved metadata code (9 to 15)             tile filled as raw
Malformed compressed tile                    filled normally, texels
                                             unspecified
Two surfaces over the same tiles             share the cached tiles
============================================ =================================

Release 1.1 adds these cases. S and T are surfaces, and each tile is
resident before the write unless stated.

============================================ =================================
Case                                         Outcome
============================================ =================================
Write to BASE, META or CLEAR of T            S's tiles stay cached: their next
                                             hits answer in 12 edges
Write to SIZE or PITCH of S                  S's tiles stay cached; later
                                             footprints are clamped and mapped
                                             with the new values
Write to CLEAR or BASE of S                  S's next footprint on each tile
                                             misses and is filled under the
                                             new descriptor
S and T over the same tiles, T missed first  the line is T's: a write to
                                             S's BASE, META or CLEAR leaves
                                             it cached and both keep reading
                                             it; a write to T's drops it, and
                                             S's next footprint refills it
                                             under S's descriptor
S and T over the same tiles, each owning     until the same register of T is
some, write to CLEAR of S                    written too, a footprint of S
                                             can return the old color from
                                             T's lines and the new from its
                                             own
S and T place one tile in different sets     two lines, one owned by each;
                                             both return correct texels
Write that moves S (BASE)                    every tile S allocated is
                                             refetched, from the new base
Write that narrows S (SIZE)                  nothing dropped; tiles now
                                             outside S stay cached until
                                             reused
Memory and metadata rewritten under S, then  the next footprint returns the
a write to CLEAR of S                        new image, or the new clear color
                                             for a cleared tile
Write that arrives while requests are in     ``req_ready`` low until the
flight                                       cache drains; earlier requests
                                             see the old state
``ring_rst_n`` around an applied write       every tile and metadata sector
                                             invalid before the next request,
                                             as in "Resets"; a packet held in
                                             the node is dropped
``rst_n`` around an applied write            every tile and metadata sector
                                             invalid at the end of the reset;
                                             a write applied during it sets
                                             the descriptor
============================================ =================================

Release 2.1 adds these cases for an invalidate-surface packet on surface S.

============================================ =================================
Case                                         Outcome
============================================ =================================
Packet that arrives while requests are in    ``req_ready`` low until the
flight                                       cache drains, as for a write;
                                             requests accepted before the
                                             applying edge see the tiles as
                                             they were
``ring_rst_n`` while the packet is in flight the packet is dropped, as any
                                             packet held in the node; every
                                             tile and metadata sector invalid
                                             before the next request, as in
                                             "Resets"
``rst_n`` around the packet                  a packet that waits at the start
                                             of the reset or arrives during it
                                             is applied and forwarded, because
                                             the cache counts as idle then;
                                             every tile and metadata sector
                                             invalid at the end of the reset;
                                             descriptors unchanged
S owns no cached tile                        no tile dropped; every metadata
                                             sector invalid; ``req_ready``
                                             low for the drain
Fill pending for S                           the packet waits until the fill
                                             has completed and every request
                                             has been answered; the tile is
                                             then dropped, and S's next
                                             footprint on it fetches it again
Tile that S reads and another surface owns   the tile stays cached, as for a
                                             write to S's BASE
============================================ =================================

Performance and figures
-----------------------

The specification's limits are 14 cycles from request to response on a hit,
and seven cycles plus one per decode beat from the last compressed sector to
the last bank write. The design's own figures are 12 and five plus one per
beat.

The last bank write is inside the block. When the footprint waiting for a tile
is at the head of the FIFO, nothing else waits on the banks and ``rsp_ready``
is high, its response register loads exactly three edges after the last bank
write of that tile. The testbench measures the decode latency as (edge at which
``rsp_valid`` is loaded) - 3 - (edge that sampled the tile's last sector).

================================ ==============================================
Line printed by the testbench    Meaning
================================ ==============================================
FIGURE hit_texels_per_kcycle N   workload run, all-hit phase with ``rsp_ready``
                                 high: 4000 x responses / cycles, from the
                                 first to the last response of the phase
                                 inclusive
FIGURE hit_latency_cycles N      highest count, over hits accepted with nothing
                                 older outstanding and ``rsp_ready`` high, of
                                 edges from acceptance to ``rsp_valid``
FIGURE decode_latency_cycles N   highest count, over compressed fills, of edges
                                 from the last sector's arrival to the last bank
                                 write
FIGURE decode_beats N            64 / DECODE_TEXELS
FIGURE rebind_texels_per_kcycle  rebind run (release 1.1's bench): a hit stream
N                                on one surface with ``rsp_ready`` high and a
                                 rebind of another surface (its five registers)
                                 every 10,000 cycles; 4000 x responses / cycles
                                 over a window of ten periods (100,014 edges)
                                 after 10,000 edges of warm-up
================================ ==============================================
