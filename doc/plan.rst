Boomslang-TXC texel cache
=========================

``texel_cache`` is the texel L1 cache of one shader core. It accepts one
bilinear footprint per clock from the address unit, returns the four RGBA8
texels of each footprint in request order, and fills missing 8x8-texel tiles
from L2, decompressing them on the way in. It is one flat ASAP7 hard macro,
arrayed 96 times on the GPU.

Clocks, resets and modes
------------------------

Release 2.0 serves the GPU's faster bin, 480 Gtexel/s over 96 copies at four
texels per clock: 480e9 / (96 x 4) = 1.25 GHz, so ``clk`` runs at 800 ps.
Releases 1.0 and 1.1 ran at 1.1 GHz (909 ps, from 422 Gtexel/s).

========== ============================= =================================
Clock      Period                        Registers
========== ============================= =================================
clk        800 ps                        everything except the ring node
ring_clk   5 ns, asynchronous to ``clk`` ``ring_node``
========== ============================= =================================

Each domain has an active-low reset port. ``rst_n`` passes a two-flop
synchronizer in ``clk`` and then acts as a synchronous reset of the cache
pipeline, the tags, the queues, the staging slots and the L2 port, from the
third edge that samples it low. The request port takes ``rst_n`` through a
synchronizer of its own, whose second stage is ``req_ready``, so that
``req_ready`` falls at the edge at which the core reset is asserted and is low
as the core's registers load their reset values: no request is taken at that
edge. Where the two first stages take a falling ``rst_n`` at different edges,
the core reset waits for ``req_ready`` to be low (it is the core
synchronizer's output AND NOT ``req_ready``), one edge later.
``ring_rst_n`` passes a two-flop synchronizer in ``ring_clk`` for the ring
node, and a second two-flop synchronizer in ``clk`` for ``config_registers``.
No ASAP7 scan flop has an asynchronous reset, which is why every reset is
synchronous behind its synchronizer.

A core reset alone keeps the descriptor table and never stalls the ring,
because ``config_registers`` is reset only by the ring reset and applies and
acknowledges ring packets while the core is in reset. A ring reset alone clears
the descriptor table and drops the packet held in the ring node. Requests in
flight across a ring reset still get exactly one response each, in order, with
unspecified texels. A fill in flight across it can run under the zeroed
descriptors and leave a line valid under its correct tile address with wrong
texels (a cleared tile filled with color 0, for example). The ring reset
therefore leaves a flush pending in ``config_registers``: ``req_ready`` is held
low from the synchronized ring reset until the reset has ended and the cache is
idle, and then every tag line and metadata entry is made invalid before the
next request is accepted.

========= ======================================= ===================
Mode      Clocks                                  ``scan_en``
========= ======================================= ===================
func      ``clk`` 800 ps, ``ring_clk`` 5 ns       0
shift     both 10 ns from the tester              1
========= ======================================= ===================

Every register is a scan flop. Clock gates are ASAP7 ICG cells behind the
``clock_gate`` wrapper, with the test enable tied to ``scan_en``. There are 16
chains: chains 0 to 14 hold the ``clk`` registers and chain 15 the
``ring_clk`` registers, so no chain crosses between clock trees. Each chain
leaves through a lockup latch that is transparent while the clock is low, which
gives the first register of the copy above half a shift period of hold margin.

Ports
-----

The port list, the handshakes and what is seen at each port are given in
the interface specification (*Boomslang-TXC interface*). All names are fixed
because the integration uses them.

Units
-----

Every unit is one module in one file. Macros, clock gates and synchronizers
stand behind wrappers (``bank_ram``, ``metadata_ram``, ``fifo_ram``,
``clock_gate``, ``synchronizer``).

====================== ===================================================
Unit                   Function
====================== ===================================================
address_generator      request register, descriptor read, clamp, tile
                       coordinates, pitch multiply, up to four tile
                       addresses
tag_array              16 sets of 4 ways in flops, four lookup ports,
                       forwarding, pseudo-LRU, line state and reference
                       counts, miss issue
hit_fifo               control of the 128x64 two-port FIFO macro, no bypass
bank_reader            head check, bank addresses, reference release when
                       the banks capture the read
texel_banks            eight bank wrappers, fill write registers, write
                       priority over reads
response_crossbar      texel selection, response register, skid buffer
fill_sequencer         miss queue in allocation order, metadata lookup,
                       sector requests, slot reservation, L2 credits
metadata_cache         16 sets of 4 ways of tags in flops over the 64x256
                       macro
sector_staging         seven 256-bit sector slots in flops
tile_decoder           header decode, residual extraction, delta and plane
                       reconstruction, raw copy, clear fill, write beats
config_registers       descriptor table, invalidate, drain control, ``clk``
                       side of the ring handshake
ring_node              ``ring_clk`` side: packet receive, hold, forward
====================== ===================================================

Surfaces and the ring
---------------------

Sixteen surface descriptors live in ``config_registers``. Every field resets
to zero on a ring reset, so an unwritten surface is a 1x1 surface at tile
address 0 with pitch 0, metadata base 0 and clear color 0, and its requests are
served like any other.

======== ====== ============ ==============================================
Register Number Bits         Meaning
======== ====== ============ ==============================================
BASE     0      31:0         tile address of tile (0,0), byte address / 256
SIZE     1      13:0         width - 1, in texels
SIZE     1      29:16        height - 1, in texels
PITCH    2      11:0         pitch in tiles
META     3      31:0         metadata base, byte address / 256
CLEAR    4      31:0         clear color, RGBA8
======== ====== ============ ==============================================

Unused bits read as zero and are ignored on write. Register numbers 5 to 7 are
ignored.

A ring packet is three 16-bit words on consecutive ``ring_clk`` edges with
``ring_in_valid`` high:

====== ======== ===============================================
Word   Bits     Field
====== ======== ===============================================
0      15:12    operation: 1 write, 2 invalidate, 3 invalidate
                surface (release 2.1), others no-op
0      11:8     surface
0      7:3      ignored, forwarded unchanged
0      2:0      register number
1      15:0     data 15:0
2      15:0     data 31:16
====== ======== ===============================================

The ring node receives a packet, hands it to ``config_registers`` over a
four-phase request and acknowledge handshake through synchronizers, holding it
stable while the request is raised, and forwards the three words unchanged on
``ring_out_valid`` and ``ring_out_data`` once the handshake has completed. A
no-op packet is forwarded without the handshake. The controller keeps one
packet on the ring at a time, so a node never holds more than one; words that
arrive while a packet is held are ignored.

``config_registers`` applies a packet only while the cache is idle: no request
between the request register and the response register, the FIFO empty and no
fill pending. From the moment a packet is seen (the synchronized request high
and the acknowledge low) it holds ``req_ready`` low, waits for idle, applies
the packet and raises the acknowledge at the applying edge. The raised
acknowledge ends the drain at once, and the rest of the four-phase handshake
runs while requests flow again. Every request therefore sees
either the old or the new state. While the core is in reset the cache counts as
idle. An invalidate makes every tag line and every metadata entry invalid. In
release 1.0 so does every applied write. A cached line holds texels decoded
under the descriptor and clear color of its fill, so without this a footprint
across a cached cleared tile and an uncached one would return the old clear
color from the first and the new one from the second. Release 1.1 drops only
the written surface's lines ("Release 1.1: invalidation by surface"), and
release 2.1 adds a packet that drops one surface's lines without a write
("Release 2.1: invalidation of one surface").

Release 1.1: invalidation by surface
------------------------------------

Release 1.1 is a functional change made on release 1.0's routed layout. In
1.0 a core that rebinds one surface (five register writes) loses every other
surface's cached tiles. In 1.1 each line also holds the 4-bit number of the
surface whose footprint allocated it, its *owner*, written at allocation
together with the tag. A hit by a footprint of another surface leaves the owner
unchanged.

A line's texels depend only on its tile address and on the owner's BASE, META
and CLEAR: the fill reads the tile at its tile address, reads the metadata
nibble of tile index (tile address - BASE) modulo 2^32, which is below 2^22
for every tile the surface can address, at META, and fills a cleared tile with
CLEAR. SIZE only clamps coordinates and PITCH only maps them to a tile index,
and neither enters a fill (see "Address generation", "Metadata" and "Raw,
cleared and compressed tiles"). So:

=========================================== ==================================
Applied packet                              Lines and metadata entries made
                                            invalid at the edge after it is
                                            applied
=========================================== ==================================
write to BASE, META or CLEAR of surface S   every line whose owner is S,
                                            pending or valid, and every
                                            metadata entry
write to SIZE or PITCH, or to register 5    none
to 7
invalidate                                  every line and every metadata
                                            entry, as in 1.0
=========================================== ==================================

Metadata entries carry no surface, and a hit never reads one, so dropping all
of them costs only the next miss of each sector a metadata fetch. Kept, an
entry would return the old code of a tile whose memory was rewritten (a
fast-cleared surface, say) when the tile is refetched after the CLEAR write.
A line made invalid keeps its pseudo-LRU bits, as in an invalidate. The
packet is applied only while the cache is idle, so no line is referenced or
pending then, and no fill is in flight.

A ring reset and a core reset still make every line and every metadata entry
invalid, as in 1.0: the ring reset through the flush that it leaves pending,
the core reset directly.

The cases:

- Two surfaces over the same tile addresses share lines, metadata and clear
  color, as in 1.0, where both place a tile in the same set (their tile
  coordinates agree in bits 1:0, as with equal BASE and PITCH). A shared
  line's owner is the surface that missed on it first since it was last
  invalid. A write to BASE, META or CLEAR of the other surface leaves the
  line valid, and both surfaces keep reading it until the owner is written,
  an invalidate comes, or the line is reused. Surfaces over the same tiles
  must change BASE, META and CLEAR together: once one of them is written,
  the same register of every other must be written, or an invalidate sent,
  before any of them is read again. In between, one footprint can return
  texels of the old descriptor from one line and of the new from another,
  because each line has its own owner.
- Surfaces that place one tile in different sets (tile coordinates that
  differ in bits 1:0) hold it in two lines, one in each set, each with its
  own owner. Both lines hold correct texels, and a write drops only its own
  surface's line.
- A write to surface S meets a line that S reads but another surface owns:
  the line stays valid, and S's later footprints hit on it. A write to S meets
  a line that S owns and another surface reads: the line becomes invalid, and
  the other surface's next footprint on that tile misses and refills it under
  its own descriptor, becoming its owner.
- A write that narrows S (SIZE) drops nothing: later footprints are clamped to
  the new size, and lines of tiles now outside stay valid until reused. A
  write that moves S (BASE) drops S's lines, so every later footprint on S
  fetches from the new base.
- A write that arrives during traffic holds ``req_ready`` low, waits for the
  cache to drain, and is then applied, as in 1.0. Requests accepted before
  ``req_ready`` fell are answered from the old state, later ones from the new.
- A ring reset across an applied write zeroes every descriptor and leaves the
  flush pending, so every line and metadata entry is invalid before the next
  request, whatever the write dropped. A packet held in the ring node at the
  ring reset is dropped, as in 1.0. A write applied in the same edge as the
  pending flush drops everything.
- A core reset makes every line invalid whether it comes before or after an
  applied write. A write applied while the core is in reset updates the
  descriptor; the lines are all invalid at the reset's end.

The contract at the ring changes with it. In 1.0 any applied packet drops
every cached tile, so rewritten memory is safe after any packet. In 1.1 memory
rewritten under a tile (its sectors or its metadata) must be followed, before
the tile is read again, by a write to BASE, META or CLEAR (the same value will
do) of every surface that has read the tile since the last invalidate, or by
an invalidate. That includes a surface that has since been narrowed, moved or
retired, because its lines stay valid and keep their owner until it is
written. A driver that does not track which surfaces read a tile sends an
invalidate.

The cost of the rule on the rebind workload (a hit stream on one surface and
a rebind of another, five register writes, every 10,000 cycles) is the drain
before each packet. Each packet holds ``req_ready`` low for about 16 edges
(the synchronizer, the 12-edge drain of the hit path and the acknowledge), so
a rebind costs about 80 cycles in 10,000 and the stream keeps about 3,968
texels per kcycle (3,972 with release 1.1's 10-edge hit path), against 4,000
without rebinds and the goal of 3,950. Each of the two repair stages that the
hit path may still take adds five cycles a rebind. In 1.0 every surface's
tiles are refetched after each packet as well.

In the RTL, ``config_registers`` pulses ``cfg_invalidate`` for an invalidate
packet and the flush, and ``cfg_drop`` with the surface number in
``cfg_drop_surface`` for a write to BASE, META or CLEAR. The tag array clears
the present and filled bits of every line whose owner equals
``cfg_drop_surface`` at the edge after the pulse, and the metadata cache clears
its valid bits on either pulse. The owners add 256 registers (4 bits for each
of 64 lines) and the surface number five more.

Release 2.0: the 1.25 GHz grade
-------------------------------

Release 2.0 is release 1.1's function for the GPU's faster bin, at 800 ps.
Ports, pin edges, outline shape, macros and level are unchanged. The port
budgets keep their values in picoseconds (request 320, response 365, L2 500,
ring 2,500), so every port path has 109 ps less of its cycle than at 909 ps,
and the latency limits keep their values in cycles.

The RTL was changed only at the causes that placement showed. The first
800 ps placement of release 1.1's RTL, with scan flops, clock gates, OCV and
uncertainty in, met timing at +25.6 ps, with 50 endpoints below +50 ps.
Routing and sign-off cost release 1.0 between 23.5 and 51.5 ps against
placement, so every such endpoint had its logic depth cut, or has a physical
cause given below. The first clock tree then showed port paths that ideal
clocks hide, and those were cut too. The last three rows of the table were
found after the first changes.

====================================== ========== ===========================================
Path                                    Slack ps   Change
====================================== ========== ===========================================
``req_valid`` to the occupancy counts   +30.2      both outcomes of each count computed from
                                                   registers, the accept picks one
``l2_rsp_valid`` to the metadata        +30.8      the valid sets only the write strobe, the
cache's state and RAM controls                     state waits in META_LAND
FIFO read data to the head check        +31.9      FIFO read register (edge 9), every head
                                                   checked from registers; one hit edge
``l2_rsp_valid`` to the decode start    +33.1      first-beat register, beat flags as ORs of
                                                   registers
pitch multiply and tile index           +36.5      two edges (edges 2 and 3) with carry-save
                                                   partial products; one hit edge
tile bits to the tag compare            +44.5      registered one-hot set select, compare
                                                   against all sixteen lines of a quadrant
metadata state to the credit count      +47.9      registered fetch strobe
``rsp_ready`` to the bank reader's      +42.6      response skid of four places, issued and
issue                                              taken reads counted in two registers
``l2_rsp_valid`` to the staging slots'  -67.4      slot gates enabled from the registered
clock gates (after the clock tree)      (tree)     landing order; likewise the metadata line
                                                   buffer's gate
plane reconstruction adders             +31.5      carry-save forms and 8-bit prefix adders
descriptor read and clamp               +27.6      one-hot surface select registered with the
                                                   request
====================================== ========== ===========================================

The hit path has two added stages and answers in 12 edges against the limit of
14. The decode path keeps its timing (five edges plus one per beat, 13 with
eight beats, against 7 + 8). The rebind figure falls by five cycles a rebind
for each added stage, to 3,968 texels per kcycle against the goal of 3,950.
The tag array's span between compare and tag write is unchanged, so the
forwarding needs no new case; the tag array's unit testbench still runs the
two cases of finding G1 at one and two compare stages.

The endpoints still below +50 ps at placement, and their causes:

- The scan lockup latches to ``scan_out`` (+25 ps). The latch opens on the
  falling edge, and the functional scan hop budget (the output valid 0.35 of
  a period before the next copy's edge) leaves it 90 ps after that edge. It is
  a matter of place and drive, not depth: the latches stand at the north
  pins, and closure can size them and their output buffers.
- The bank reader's line checks (64-to-1 selects of ``line_valid`` for three
  waiting footprints) and the descriptor read and clamp, each cut from about
  19 to 13 to 15 gates and left within 15 ps of the margin.
- ``l2_rsp_data`` to the staging slots and the metadata line buffer, one gate
  after the pin buffers. The wire from the east pins to the line buffer in the
  north band is the cause, and the capture registers' clock, derated early,
  arrives before the mean arrival that the budget counts from.

About 1% of the placed cells are spare cells for a metal-only ECO (see
"Floorplan").

After the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass signed off at +1.4 ps of setup at SS on L2 data bits.
Each bit carried three or four hold delay cells, most of them on the port net
ahead of its fan-out to eight registers along the east column, and the routed
paths had 30 to 45 ps of hold at FF where they needed at most 22 ps of delay.
The router had padded endpoints that already met the hold margin, at every
stage, and its estimates before routing read these wire-dominated paths slower
than extraction. Closure fixes the cause in the flow, and the RTL keeps its
freeze:

- Hold on the 257 L2 response inputs is repaired once, in the ECO stage on
  extracted wires, with delay cells on the port net ahead of the fan-out,
  beside the port net's loads, so that each drives one pin and the wire from
  the pin is driven from outside. The L2 inputs get x4 port buffers.
- Hold repair keeps to its margin at every stage, without padding.
- Repairs keep 25 ps of setup in hand on the L2 inputs and the delay cells
  8 ps of hold: the aim of 15 ps of setup at sign-off, the ECO's hold margin
  of 3.5 ps, and the gaps between the flow's timing and sign-off's measured on
  run 32's layout (6.3 ps of setup and 3.3 ps of hold on these paths, the run
  record *Release 2.0: closure and release*).
- The port budgets count from the register nearest the mean clock arrival at
  each corner, setup from the slow corner's and hold from the fast corner's,
  as sign-off times one corner at a time.

A landing register at the L2 pins, which the first review ranked last, was not
needed: the pin register would have added one cycle to the decode latency and
to each metadata round trip.

Size
~~~~

The requirements plan the block at about 50,000 placed cells, and
``DECODE_TEXELS`` is already at its smallest value, 8. Release 1.0 placed
55,518 cells at sign-off, and release 2.0.1's layout (run 44) places 59,743,
tie cells included (``make cell-census``):

======================================== ======== ======== ========
Kind                                     1.0      2.0.1    Change
======================================== ======== ======== ========
registers and latches                    13,769   14,484   +715
logic                                    34,267   37,308   +3,041
hold buffers and delay cells             2,479    1,264    -1,215
repair buffers and inverters             4,237    4,836    +599
spare cells and their tie cells          0        1,140    +1,140
clock tree, clock gates, port buffers    766      711      -55
total                                    55,518   59,743   +4,225
======================================== ======== ======== ========

The growth lies in the tag array (release 1.1's invalidation by surface added
1,242 cells with its 256 line-surface registers), the address generator (the
pitch multiply over two edges), the bank reader (the FIFO read register and
the per-slot head checks), the tile decoder (the carry-save and prefix adders)
and the response crossbar's skid (150 registers), and in the spare cells. The
texel banks, the staging slots and the metadata cache have fewer cells than in
release 1.0, nearly all of the difference in hold buffers.
Cells with synthesis names are given the unit of the cells they drive, so the
logic of a unit's boundary can fall in either.

Release 2.1: invalidation of one surface
----------------------------------------

Release 2.1 is release 2.0 with one more ring operation, 3, *invalidate
surface*. It is made as a metal-only ECO with spare cells on release 2.0's
routed layout. Every limit of the specification is release 2.0's, and every
outcome at the ports and in cycles, except those of operation 3, is release
2.0's as well. Release 2.1.1 is the same change made on release 2.0.1's
layout, release 2.0's RTL with the core reset mended (see "Clocks, resets
and modes"), and below, release 2.0's sources and layout are release 2.0.1's
where release 2.1.1 is made.

Under release 1.1's contract, memory rewritten under a tile must be followed
by a write to BASE, META or CLEAR of every surface that has read the tile,
with the same value if nothing else changes. The driver must therefore know
each such surface's register values only to drop its lines. Operation 3 drops
one surface's lines without them.

========= ================== ====================== ==============================
Operation Packet             Ring                   Effect in release 2.1
========= ================== ====================== ==============================
0         no-op              forwarded at once      none
1         write              handshake, forwarded   as in release 2.0
                             once applied
2         invalidate         handshake, forwarded   as in release 2.0
                             once applied
3         invalidate surface handshake, forwarded   every line whose owner is the
                             once applied           surface, pending or valid, and
                                                    every metadata entry
4 to 15   no-op              forwarded at once      none
========= ================== ====================== ==============================

An invalidate-surface packet names its surface in word 0 bits 11:8. Its
register number and both data words are ignored, and it changes no register.
It is applied like a register write, once the cache is idle, and at the edge
after it is applied the surface's lines and every metadata entry are made
invalid, exactly as a write to that surface's BASE makes them. It takes the
four-phase handshake and is forwarded unchanged, data words included, as a
write is. A copy of release 2.0 or earlier takes operation 3 for a no-op and
forwards it without the handshake.

The packet costs the drain of a write. ``req_ready`` is held low from the
moment the packet is seen until it is applied, requests accepted before the
applying edge are answered from the lines as they were, and the surface's next
footprint on each dropped tile misses and refills it under the same
descriptor.

The memory rule of release 1.1 keeps its form, with operation 3 as one more
way to meet it. Memory rewritten under a tile must be followed, before the
tile is read again, by an invalidate-surface packet or a write to BASE, META
or CLEAR for every surface that has read the tile since the last invalidate,
narrowed, moved and retired surfaces included, or by an invalidate. A shared
line is dropped only by its owner's packet, so each surface over the tile needs
its own.

The cases:

- A packet for a surface that owns no line drops no line. It still makes
  every metadata entry invalid and holds ``req_ready`` low for its drain.
- A packet that arrives while a fill for its surface is pending waits, like a
  write, until the cache is idle. The fill has then completed and its line is
  valid, and the packet makes the line invalid, so the next footprint on that
  tile fetches it again.
- A ring reset drops a packet held in the ring node, as it drops any packet,
  and leaves the flush pending, so every line and metadata entry is invalid
  before the next request. A packet applied in the same edge as the pending
  flush drops everything.
- While the core is in reset the cache counts as idle, so the packet is
  applied and acknowledged and the ring goes on. The tag array and the
  metadata cache are held in reset, which takes precedence over the drop, and
  every line and metadata entry is invalid at the reset's end.

RTL change
~~~~~~~~~~

The change is ``eco/surface_rtl.patch``, in three files:

==================== =========================================================
Unit                 Release 2.1
==================== =========================================================
texel_cache_pkg      ``RING_OP_INVALIDATE_SURFACE`` (3)
ring_node            the handshake is decoded for operations 1 to 3 from word
                     0 bits 15:12
config_registers     a register is loaded on operation 1 alone, decoded on all
                     four bits; operation 3 raises ``cfg_drop`` as a BASE
                     write does
tag_array            unchanged
metadata_cache       unchanged
==================== =========================================================

Release 2.0 loads a register on every applied packet that is not an
invalidate. That decode is exact only while operations 1 and 2 are the only
ones handshaken. With operation 3 handshaken it would load the register named
in word 0 with the data words, so release 2.1 decodes the load on operation 1
alone. ``cfg_drop_surface`` takes the packet's surface on every applied
packet, as in release 2.0. The tag array and the metadata cache take the
``cfg_drop`` pulse of operation 3 as they take a BASE write's, and their drop
logic is unchanged.

The ECO
~~~~~~~

The sources stay release 2.0's. ``rtl/``, ``model/``, ``tb/`` and
``design.json`` do not change, so the specification lock holds and the flow
still rebuilds release 2.0's routed layout, which is where the ECO starts.
``make src-2.1`` applies the RTL patch and then the bench patch
(``eco/surface_bench.patch``) to a copy in ``build/release-2.1/src``, which
has a design description of its own. ``signoff/texel_cache_2_1.toml`` signs
release 2.1 off beside release 2.0's ``signoff/texel_cache.toml``, and ``make
bench-2.1`` runs its lock, design, bench, coverage and mutant checks on the
copy.

The change is made on release 2.0's routed database in five steps:

1. The patched copy is synthesized as release 2.0 is.
2. The patch is derived on the routed netlist by value. The new synthesis
   and the routed netlist are simulated on the same random register states,
   inputs and SRAM outputs (two independent sets), and every register, clock
   gate, SRAM input and output port whose next state differs is a changed
   point: 83 of them, the enables of the descriptor table's 80 clock gates
   (16 surfaces of five registers), ``cfg_drop`` and the ring node's
   ``request`` and ``ring_out_valid``. The patch (``eco/surface_patch.txt``)
   names the new gates and the pins that move by the values that they carry,
   and ``eco/spare_patch.py`` finds each of them in the routed netlist by
   value. A rewire applies to every routed cell that drives the named value,
   so a clone that repair made is cut in as well, and buffered copies follow
   their source. The script stops unless the patched netlist gives the new
   synthesis's next state at every point on both sets of patterns.
3. The new gates are mapped onto the spare kinds (see "Floorplan"), each from
   the cluster nearest the cells that it joins. The write strobe's own driver,
   an OR2 of ``~apply`` and the operation-2 decode whose output reaches the 80
   enables through the surfaces' decode, stays its driver and keeps
   ``~apply``, since ``apply`` sets the core clock's worst path through it.
   Its other input takes "not operation 1", decoded on all four bits by an
   AOI221 and an OAI22 spare. The drop's AOI211 takes the complement of
   ``apply`` with operation 1 or 3 from a NAND2 spare, whose other input an
   AOI221 spare decodes, so ``apply`` passes one spare, and its register term
   from an AO22 spare that lets operation 3 drop whatever the register number.
   The ring node's handshake decode needs no spare: one input of the AO32
   that formed the exclusive OR of the two low operation bits moves to a net
   that makes it their OR. A BUFx3 spare would drive a distance that an x1 spare can't; the
   five spares stand in one cluster within 12 um of what they join, so none
   was needed.
4. The mapped patch is timed on release 2.0's database with estimated wires,
   in the functional and the shift mode, before anything is routed. The new
   decode sits on release 2.0's worst shift-mode path (``packet_op`` to a
   descriptor clock gate's enable), and the spares are x1 cells. If the
   changed endpoints miss the ECO stage's margins (5 ps of setup, 3.5 ps of
   hold) in either mode, the ECO stage stops there.
5. A net that only gains pins keeps its wires, and the router adds the new
   branches to them. A net that loses a pin loses its wires, since they end
   on a pin that is now another net's, and so do the new nets and the spares'
   tie nets. These nets are routed with every other net's wires held.
   Release 1.1's trial with all other wiring held stopped with new pins shut
   in by held wires, so a held net is released to the router only where it
   shuts a new pin in or leaves a violation against one. A released net
   counts as rerouted in sign-off's frozen figures.

The frozen table starts from release 2.0's routed layout as make builds it
(the ECO stage's DEF). It keeps the base layers (every cell, its master and
its place, fill included), the ports, pins, pin order, outline and clock tree,
and any metal layer or via may change. The goals are zero cells added,
removed, resized and moved. A gate that the change leaves without a load
therefore stays in place.

A used spare keeps its instance name, because a renamed cell counts as one
removed and one added. The spare list and ``make check-spares`` tell a used
spare from a free one by its connections, never by its name. On release 2.1's
layout the check reports the spares left of each kind and each kind's worst
distance to a site, and the run record gives both.

Address generation
------------------

For a footprint at (u, v) on a surface of width W and height H the four texel
coordinates are clamped: x0 = min(u, W-1), x1 = min(u+1, W-1), y0 = min(v,
H-1), y1 = min(v+1, H-1). Texel k of the response is (x0,y0), (x1,y0), (x0,y1),
(x1,y1) for k = 0 to 3. A texel (x, y) lies in tile (tx, ty) = (x >> 3, y >>
3) at (x[2:0], y[2:0]) inside it. The tile index is ty x PITCH + tx (22 bits,
modulo 2^22) and the tile address is BASE + tile index (32 bits, modulo 2^32).
A footprint touches one, two or four distinct tiles. Clamping can make two
texels equal; they are then read from the same bank word. Both coordinates of a
pair are clamped, and u + 1 and v + 1 are formed with a carry bit, so a
footprint at or beyond the last column or row (u = 16383 included) reads that
column or row twice and stays in one tile in that direction. This holds for a
request that waited with ``req_ready`` low while a write narrowed its surface,
because the descriptor is read only after acceptance.

The line set of a tile is {ty[1:0], tx[1:0]}, so the distinct tiles of one
footprint fall into different sets. The tag is the full 32-bit tile address.
Surfaces that share tile addresses share lines; such surfaces must also share
their metadata and their clear color.

The multiply takes two edges. For both rows the first reduces the twelve
partial products of ty x PITCH and tx to three vectors of 22 bits, and the
second adds the three. The sets fall into four quadrants by {ty[0], tx[0]},
each with one lookup port in the tag array. The address generator registers
the tile addresses in quadrant order, and for each quadrant the set bits
{ty[1], tx[1]} of the footprint's tile in it as a one-hot select. The tag
compare matches each quadrant's address against all sixteen lines of the
quadrant and applies the select to the sixteen results, so that no select
stands in front of the 32-bit compares.

Tag array and references
------------------------

Each of the 64 lines is invalid, pending or valid, and holds a tag, an 8-bit
reference count and its set's pseudo-LRU bits; in release 1.1 also its owner,
the 4-bit surface number of the footprint that allocated it. A way can be allocated when it
is invalid, or valid with a zero count, never while pending; among those the
pseudo-LRU choice wins. A footprint whose set has no such way stalls the
pipeline until a reference is released. An allocation sets the line pending
with a count of one and issues the miss to the fill sequencer; a hit adds one
to the count. The line becomes valid when its last bank write is captured.

Every footprint between tag compare and tag write forwards its allocations and
evictions to the compares behind it, whatever the depth of that span after
timing repair, so no tile is ever resident in two ways. A footprint compares
against the registered tags and against the tiles of the footprints still
between compare and tag write: at resolve a tile that one of them allocated
takes that footprint's way, and a compare hit on a way allocated since then
becomes a miss. A footprint writes its tags and takes its references only at
the edge at which it leaves the resolve stage, all its tiles at once, and a
stalled footprint writes nothing. The victim is the pseudo-LRU way (a 3-bit
tree per set, updated at resolve for hits and allocations) when it can be
allocated, and otherwise the way the tree reaches among those that can. A hit
on a pending line takes its reference at once and waits at the head.

The tree has a root bit that chooses between ways 0 and 1 and ways 2 and 3,
and one bit for each pair. A hit or allocation of way w turns the root toward
the other pair and the bit of w's pair toward its other way. The victim search
follows the bits, except that it turns aside at a bit whose side holds no
allocatable way. Every bit is 0 after reset and points to the lower pair or
way, and an invalidate leaves them as they are. The first four allocations of
a set after reset therefore take ways 0, 2, 1 and 3. A set's tree changes only
when a footprint with a tile in that set resolves.

The tag stage also stalls when the miss queue cannot take the footprint's
misses. ``miss_ready`` high in cycle t means that the misses shown on
``miss_valid`` in cycles t and t + 1 together fit, up to four, so the tag stage
allocates only when the misses it shows now and the new ones number at most
four.

A footprint holds one reference on each distinct line it uses from allocation
or hit until the banks capture its read. The release comes only then, because
fill writes take the banks ahead of reads and a line released earlier could be
refilled under a waiting read.

Hit path
--------

========= =============================================
Edge      Stage
========= =============================================
0         request register (the accepting edge)
1         descriptor read, clamp, tile coordinates
2         pitch multiply, carry-save partial products
3         pitch multiply, row indices
4         tile addresses, one-hot set selects
5         tag compare
6         resolve, allocate, references
7         FIFO write
8         FIFO read
9         FIFO read register
10        head check, bank addresses
11        bank read
12        crossbar, response register (``rsp_valid``)
========= =============================================

A hit is answered twelve edges after it is accepted, against the
specification's limit of 14, which leaves two stages for timing repair. Hits
sustain one footprint per clock, because the FIFO is written and read every
cycle and a footprint reads exactly four banks, or fewer where clamping
repeats a texel. The FIFO has no bypass, because a bypass taken while the last
entry is still leaving the read port reorders or loses a footprint.

Repair stages
~~~~~~~~~~~~~

Release 2.0 takes two of the four spare stages: edge 3, because the pitch
multiply and the add of tx together leave too little margin at 800 ps, and
the FIFO read register at edge 9, because the macro's read data arrives late.
Where another is needed, it goes between tag compare and resolve
(``COMPARE_STAGES`` of ``tag_array``), where the forwarding above covers it.
Victim choice, the tag write and the references that hits and allocations
take stay together in the resolve stage. A footprint ahead has therefore
written every reference it takes, hits included, before a footprint behind it
chooses a victim, and a line with a reference in flight is never chosen. A
stage between victim choice and the tag write would break this: the
references taken by hits would then have to be forwarded to every younger
victim choice, with such a line counted as not allocatable.

A younger fill cannot delay a hit's bank read. A fill's first write beat
reaches the banks at least 14 edges after the allocation that started it (miss
queue entry, metadata lookup, the fill's own stages and the bank write
register), as the monitor below measures on every allocation of every bench
run, metadata lookups that hit the line buffer included. A hit resolved one edge earlier reads the banks five
edges after its resolve. Further stages between resolve and the bank read keep
the hit ahead as long as there are fewer than 10, so the two remaining spare
stages fit. A change that shortens the fill path below that must give bank
reads priority over cleared and raw write beats, with write priority kept for
compressed beats only, because only those carry the decode latency limit.

Both rules are watched inside the design by a monitor bound into the
testbench (``make monitor``): on every allocation of every bench run the
victim has no reference and is not pending, and every fill's first write beat
comes at least 14 edges after its allocation. The smallest gap it reports is
14 edges, in the runs ``fills``, ``footprints``, ``backpressure``, ``l2``,
``resets``, ``sets`` and ``surfaces``.

A FIFO entry is 64 bits: texel k in bits 12k + 11 to 12k as {line, y[2:0],
x[2:0]}, and the 16-bit request tag in bits 63:48. Every entry read from the
FIFO is written into one of three waiting slots in the bank reader (the FIFO
read register), and the head is checked only from a slot, because the macro's
read data arrives too late in the cycle for the line lookup behind it. The FIFO
is read only while a slot is sure to be free for the entry, counting the one
still leaving the macro. Its read port is then driven from registers, and a
stream of hits still reads one entry per clock. The head waits until all its
lines are valid and no fill write beat holds the banks. A line made valid at
edge W is read at edge W + 2 and its texels reach the response register at edge
W + 3.

The response register is backed by a skid buffer of three entries. The bank
reader counts the reads it has issued that have not yet left the response
register, and issues only while that count is below four, so every read under
way when ``rsp_ready`` falls has a place and none is lost. The count does not
credit a response leaving at the same edge, because ``rsp_ready`` arrives late
and must reach only the response register's enable, the skid pointers and the
count. A read stays counted for three edges with ``rsp_ready`` high, so four
places keep one footprint per clock.

The FIFO holds at most 128 footprints. ``req_ready`` is a register, the AND of
FIFO room, no tag stall, no ``cfg_drain`` and ``rst_n`` as its own
synchronizer's first stage took it. The room count runs from
acceptance to the FIFO read, so all 128 entries are usable, and a request
accepted at the edge at which a stall begins waits in a one-entry skid
register. A footprint waiting on a miss holds back every footprint behind it.
A request can still be accepted at the first edge that samples ``cfg_drain``
high, and none after it while it stays high. ``hit_idle`` is a register that
falls at the accepting edge of a request and rises one edge after the last
response has left.

Bank swizzle
------------

Inside a tile, texel (x, y) lies in bank {y[0], x[0], x[1] ^ y[1]}, in bank
row line x 4 + y[2:1], in the 32-bit half selected by x[2] (low half for 0).
Tile widths are even, so any 2x2 footprint, inside one tile or across tiles,
reads four different banks. One texel row (8 texels) writes four banks, and
two rows 2p and 2p + 1 (16 texels) write all eight banks in row line x 4 + p.
Fill writes have priority over reads, so a hit stream loses one cycle for each
write beat.

Fill and decompression
----------------------

Misses are filled strictly in allocation order, so the FIFO head never waits
on a later fill, and fills write the banks in that order. Sector requests are
issued in allocation order too. A later fill that passed a held-back last
sector could take every staging slot with a raw tile, and then no fill would
complete.

The miss queue holds eight misses. Metadata is looked up one fill at a time, in
queue order, ahead of the sector requests, with at most one metadata request
outstanding. The metadata line buffer is also the landing place of a fetched
metadata sector, and a lookup that hits the sector held there skips the macro
read. A lookup hits the buffer only where the buffer's sector is also a valid
entry of the metadata tags, so a core reset, an invalidate or a drop, which
clear the entries, end every buffer hit too. While a fetched sector is
awaited, the buffer loads the response bus at every edge, because its clock
gate cannot take the late response valid. Its entry is then the victim way,
which no lookup reaches before the beat lands and the tag is written. Sector s of a compressed tile lands in staging slot s, and a raw tile's
sectors take the slots in turn. A raw sector frees its slot with its own bank
write, and a compressed tile frees slots 0 to n - 1 with its last beat.

``l2_rsp_valid`` arrives too late for a clock gate's enable, so a staging slot's
clock gate is enabled from registered state alone: while the slot is the
landing place of the oldest request in flight. That slot was reserved free
when its request was issued, and it loads the response bus at every edge until
its beat lands. Only its full flag waits for ``l2_rsp_valid``. At most one slot
is clocked in this way at a time.

Metadata
~~~~~~~~

Each tile has a 4-bit code. The metadata of tile index t is in the 32-byte
sector at sector address META x 8 + t[21:6] (35 bits), nibble t[5:0] (bits
4n + 3 to 4n of the 256-bit sector).

====== =====================================================
Code   Tile
====== =====================================================
0      cleared: every texel is the surface's clear color
1 to 7 compressed into that many sectors
8      raw: eight sectors, sector y holding texel row y with texel x
       in bytes 4x to 4x + 3
9-15   reserved: filled as raw
====== =====================================================

``metadata_cache`` keeps 64 metadata sectors in 16 sets of 4 ways, indexed by
sector address bits 3:0, with tags in flops and data in the 64x256 macro. A
metadata miss fetches the sector before any sector of the tile. A fetched
sector takes the lowest invalid way of its set, or else the way that the set's
3-bit pseudo-LRU tree chooses. Hits and fetches turn the tree as in the tag
array, and drops and invalidates leave it.

L2 port
~~~~~~~

``l2_req_addr`` is a 32-byte sector address (byte address bits 39:5). Sector s
of the tile with tile address T is at {T, s[2:0]}. The L2 returns one 256-bit
beat per request, in request order. The cache leaves reset holding 8 credits
(``L2_CREDITS``), spends one per request and regains one per
``l2_req_credit`` pulse. A request is issued only when its landing place is
reserved: the metadata line buffer, or a staging slot. The response channel
therefore needs no flow control.

The far end of the L2 port is reset by the same ``rst_n``, so both ends drop
outstanding requests together, and nothing arrives before the cache's first
request after reset. Both ends must be in reset together at some edge, which
the minimum ``rst_n`` width of four edges gives, and the far end must leave
reset no later than the cache's first accepting edge. A far end that left
reset after the cache could drop the first request, and that fill would never
complete.

Raw, cleared and compressed tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cleared tile is written in 64 / ``DECODE_TEXELS`` beats of the clear color
(eight, one row each) without any L2 traffic beyond the metadata. A raw tile streams its eight sectors through the
seven staging slots, and each sector is written to four banks as it lands. A
compressed tile waits until all its sectors have landed and then decodes in
64 / ``DECODE_TEXELS`` beats.

``DECODE_TEXELS`` is 8. At the first placement, 8 texels a beat gave 52,118
placed cells and 16 gave 56,515, and the plan takes the width nearest 50,000.
A beat is then one texel row written to four banks, and a tile decodes in
eight beats.

A compressed tile's last sector is requested only after every earlier fill has
issued its last bank write, so the decoder is free when the last sector lands.
The specification's limit from the last compressed sector to the last bank
write is seven cycles plus one per beat; the plan is five plus one per beat.

Compressed tile format
~~~~~~~~~~~~~~~~~~~~~~

The n sectors of a compressed tile are concatenated into one bit stream, sector
s at bits 256s + 255 to 256s. The stream begins with a 128-bit header of four
32-bit channel words, channel c at bits 32c + 31 to 32c, in the order R, G, B,
A, which is also the byte order of an RGBA8 texel (R in bits 7:0).

====== =============================================================
Bits   Field of a channel word
====== =============================================================
7:0    a, the base value
15:8   b, the x gradient
23:16  c, the y gradient
26:24  residual width w, 0 to 7 bits
27     mode: 0 delta, 1 plane
31:28  ignored
====== =============================================================

The residuals of channel c form one block that starts at bit 128 + 64 x (sum
of the widths of the channels before c). Inside the block the residual of texel
i = 8y + x starts at bit i x w, least significant bit first, as a w-bit two's
complement number (zero when w is zero). Each channel is rebuilt modulo 256:

- delta: a + r
- plane: a + b x + c y + r, with x and y the texel's position in the tile

A tile whose header and residuals need more bits than its n sectors hold is
malformed. It is filled and used like any other, but its texels are
unspecified.

The decoder runs four stages from the edge at which the last sector lands:
header decode and the offsets of each beat, a coarse shift of the residual
window, a fine shift with width split and sign extension (or the raw row or
clear color), and the three-input add into the write beat. ``texel_banks``
samples the first beat five edges after the last sector lands, so the last
bank write comes five edges plus one per beat after it: 9 edges with 16 texels
a beat and 13 with 8. A raw row is written seven edges after its sector lands.

Internal interfaces
-------------------

Signals between the groups of units, all in ``clk`` and registered at their
source unless marked. Arrays are packed, index 0 first.

==================== ====== ===================================================
Signal               Dir.   Meaning
==================== ====== ===================================================
lookup_valid         addr   a footprint at the tag compare
                     to tag
lookup_step_x               the right tiles differ from the left ones; when
                            clear, slots 1 and 3 repeat slots 0 and 2
lookup_step_y               the bottom tiles differ from the top ones; when
                            clear, slots 2 and 3 repeat slots 0 and 1
lookup_tile_addr            [3:0][31:0], tile address by quadrant {ty[0],
                            tx[0]}; a quadrant that holds none of the
                            footprint's tiles carries another tile's address,
                            which the tag array ignores
lookup_tile_index           [3:0][21:0], tile index by slot, slot j the tile
                            of (x[j[0]], y[j[1]])
lookup_tile_x_low           [1:0][1:0], tx[1:0] of x0 and of x1
lookup_tile_y_low           [1:0][1:0], ty[1:0] of y0 and of y1
lookup_subset_select        [3:0][3:0], for each quadrant the set {ty[1],
                            tx[1]} of the footprint's tile in it, one-hot
lookup_texel_x              [1:0][2:0], x[2:0] of x0 and of x1
lookup_texel_y              [1:0][2:0], y[2:0] of y0 and of y1
lookup_surface              [3:0], surface of the footprint
lookup_tag                  [15:0], request tag
tag_stall            tag to hold the footprint at the tag compare this cycle
                     addr   (combinational), and every stage before it
miss_valid[3:0]      tag    miss issue, one bit per tile slot, slot order is
                     to     allocation order within the footprint
                     fill
miss_line[3:0][5:0]         allocated line, set x 4 + way
miss_tile_addr               tile address, [3:0][31:0]
miss_tile_index              tile index, [3:0][21:0]
miss_surface[3:0]            surface of the footprint
miss_ready           fill   the misses shown on miss_valid in this cycle and
                     to tag the next together fit, up to four (see "Tag
                            array and references")
fill_write_valid     fill   one write beat
                     to
                     banks
fill_write_line[5:0]        line written
fill_write_pair[1:0]        row pair p: rows 2p and 2p + 1
fill_write_rows[1:0]        bit 0 writes row 2p, bit 1 writes row 2p + 1
fill_write_texels           [15:0][31:0], texel j at row 2p + j[3], x = j[2:0]
fill_done_valid      fill   with the tile's last write beat
                     to tag
fill_done_line[5:0]         line completed; it becomes valid at the edge at
                            which the macros capture that beat
fill_idle            fill   no fill pending, miss queue empty
hit_idle             hit    no request from request register to response
                            register, FIFO empty
cfg_drain            cfg    hold ``req_ready`` low (combinational from cfg)
cfg_invalidate       cfg    one-cycle pulse: every line and metadata entry
                            invalid (1.0: every applied packet; 1.1: an
                            invalidate packet or the ring reset's flush)
cfg_drop             cfg    1.1 only, one-cycle pulse: every line owned by
                            ``cfg_drop_surface`` and every metadata entry
                            invalid
cfg_drop_surface            1.1 only, [3:0], the written surface (2.1: or
                            the surface of an invalidate-surface packet)
cfg_base                    [15:0][31:0] BASE of each surface
cfg_width_m1                [15:0][13:0]
cfg_height_m1               [15:0][13:0]
cfg_pitch                   [15:0][11:0]
cfg_meta                    [15:0][31:0]
cfg_clear                   [15:0][31:0]
==================== ====== ===================================================

``texel_banks`` registers each fill write beat at the edge that samples
``fill_write_valid`` and writes it into the macros at the next edge. A read
cannot use the banks at an edge at which a write is captured.

Floorplan
---------

The outline is an L: a bounding box 1.6 high by 1 wide with a notch a third of
the width by a quarter of the height at the northwest corner, where the address
unit sits. The outline is sized for 53% utilization over the L from the
synthesized cell area, grown by 17% for the scan flops and repair buffers that
placement adds, plus 7,455 um2 of macros. With the frozen RTL's 8,293 um2 of
synthesized cells the box is 149.04 x 238.68 um and the notch 49.68 x 59.40
um, every edge on a 1.08 um grid of 20 sites and four rows. Placement at 800
ps grows the cells to 9,774 um2 (a factor of 1.179, spares included), and the
placed design fills 52.8% of the L. In
release 1.1, hold buffers added after the clock tree brought the routed design
to about 55%.

- Banks: two columns of four ``fakeram_256x64`` (16.72 x 42.0 um) from the
  south edge with 2 um gaps, in the full-height part east of the notch. Column
  A stands just east of the notch's east face, mirrored so its pins face east.
  Column B stands about 25 um further east, pins facing west. The channel
  between them holds the bank reader, the write registers, the read capture
  and the response crossbar.
- West part, under the notch: address generator along the notch faces by the
  request pins, tag array, the FIFO macro beside column A, and the response
  register along the west edge by the response pins, in a 6 um strip over
  their span with its valid bit, the skid count and the response clock gate
  that ``rsp_ready`` reaches. The skid entries stay in the channel with the
  crossbar, and the crossbar's path into the response register, which has a
  whole cycle, crosses column A on M6, the only east-west layer above a
  bank's M1 to M4 obstruction.
- East part: L2 interface, sector staging and decoder, with the staging flops
  spread through the decoder. The decoder's write data crosses column B on M6.
- Metadata macro: in the northeast corner above column B, upright with its
  pins facing west toward its tags. Turned to face south, its M4 pins would
  stand across the horizontal M4 tracks at the track pitch, and the router
  found no access point for any of them.
- North band above the columns: the metadata cache's tags and control beside
  the macro's pins, and the ``config_registers`` descriptor table around the
  inner corner and down the top of the bank channel.
- Ring and scan pins: a narrow column in the east two thirds, input registers
  at the south edge, output registers and lockup latches at the north edge,
  ``*_in`` and ``*_out`` of each signal at the same x. The ring node stands in
  this column, between its pins and ``config_registers``.

Each unit is placed between its sources and sinks. The address generator
takes the request pins and the descriptor table, and feeds the tag array
below it. The fill sequencer's control stands by the L2 request pins in the
northeast, next to the metadata lookup, the staging slots and the decoder.
Its miss queue stands beside the tag array, because the miss bus from the tag
array (about 250 bits, registered at the source) is far wider than the queue's
read side toward the lookup and the L2 requests.

The placer finds these places unguided, and the response strip is the only
placement region. It is inclusive: its registers must stand inside it, and
other cells may too. An exclusive region keeps every other cell out of its boxes, and synthesis names
only the registers of a unit, so a region must also take the logic in front of
them. Such a region for the fill sequencer, east of column B below the
metadata macro, gathered the whole sequencer there. It pushed the descriptor
table and part of the address generator into the bank channel, and left the
placed slack 2 ps lower with twice as many endpoints below +50 ps. A region for
the fill sequencer and the metadata cache over the north band also covered the
scan output column and cost 9 ps at the lockup latches.

Spare cells, about 1% of the placed cells, stand in clusters on a grid of
about 30 um over the standard-cell rows. Each cluster holds five inverters,
three AOI221 gates and one each of a buffer, OAI22, NAND2, NOR2, XOR2, AO22
(the kit has no MUX2) and a scan flop, in the proportions of the cells that
release 1.1's ECO added, with at least one of each kind. They are created
after global placement with every input tied low through a tie cell of their
own and outputs open. The gates are kept from repair, and the flops are
clocked by ``clk`` so that the tree builder takes them as sinks. A grid point
inside a macro's halo or the notch moves up to half a pitch to free rows, and
is dropped where no free row lies that close (the middle of the notch).
``handoff/texel_cache_spares.txt`` lists them by name, master and place.

Macros keep 2 um halos, and every row beside a macro is at least 14 um long or
blocked, because shorter rows get no well taps. The clock enters at the notch's
east face near the inner corner. The SRAM clock pins are sinks of the register
tree, each with its own driver. The power grid uses the M1 and M2 rails and
straps up to M7, with the block's supply pins on M7 straps.

RTL freeze
----------

Release 2.0's RTL is frozen as it stands at commit cfa5336. Its first full
pass (run 23 in the run records) placed 57,915 cells in the flow's count,
spares included, with 9,774 um2 of cells in a bounding box of 149.04 x 238.68
um (35,573 um2, notch 49.68 x 59.40 um), 52.8% of the L. The specification's
locked limits hold the die area to that box within 2%. A later RTL change
needs a reason from a report, a review or a failing test.

Release 1.0's RTL was frozen at commit 08cc1c2, and changed once after that
for finding R14 of the design review (a cached cleared tile kept its old clear
color), which made ``config_registers`` clear the tags on every applied write
and after a ring reset. Release 1.1 changed it by an ECO on the routed layout.
Release 2.1 leaves release 2.0's RTL frozen and carries its change as a patch
applied to a copy ("Release 2.1: invalidation of one surface"). The RTL was
changed once after release 2.0, for the core reset at the request port
("Clocks, resets and modes"), and laid out anew as release 2.0.1.
