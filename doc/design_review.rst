Design review
=============

The plan was reviewed against the requirements before design work, in three
passes: ordinary operation; limits, errors and mode changes; budgets. A second
review of the plan, after the first full layout, found R14 to R18. Each
finding below was shown with a concrete failing case. The plan now carries the
fix, and the last column names the testbench run, protocol model or flow run
that covers it.

==== ======== ============================================ ============================================ ==============================
No.  Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==============================
R1   high     Two compressed tiles of 2 and 1 sectors      A compressed tile's last sector is requested bench run ``fills`` (back-to-back
              whose sectors land on consecutive edges:     no earlier than the edge at which every      compressed tiles, 1 to 7
              the second waits for the first tile's beats  earlier fill's last beat is written, and     sectors, cleared and raw mixed,
              and writes its last beat 12 cycles after its fills write in allocation order              shortest L2 latency); L2 and
              sector, against 7 + 4                                                                     fill protocol model
R2   high     The head footprint releases its line at the  References are released in the cycle the     bench run ``backpressure``
              head check, then waits on ``rsp_ready``; a   banks capture the footprint's read           (head waits with rsp_ready low
              stalled miss takes the line, a cleared fill                                               and fill beats running, other
              overwrites it, and the head reads the wrong                                               ways of the set pinned);
              tile                                                                                      pipeline model
R3   high     A FIFO bypass taken while the last entry     No bypass; the hit path is 10 cycles         bench run ``backpressure``
              leaves the read port delivers two footprints without one                                  (drain to empty, request gaps
              in one cycle, so one is lost or they swap                                                 of 0 to 3 cycles); pipeline
                                                                                                        model
R4   medium   After reset or invalidate every way of a set A way can be allocated when invalid, or      bench run ``sets`` (first
              is invalid; if only valid zero-count ways    valid with a zero count, never while         request after each reset and
              may be evicted, no way is ever free and      pending                                      after an invalidate); pipeline
              ``req_ready`` stays low                                                                   model
R5   medium   With a repair stage between compare and      Every footprint between compare and tag      bench run ``sets`` (a new tile
              allocate, footprints N-2 and N both miss on  write forwards to the compares behind it, at every other footprint);
              tile T and allocate it twice                 any depth                                    pipeline model at the final
                                                                                                        depth
R6   high     After a core reset the cache restarts with   The L2 far end is reset by ``rst_n`` too;    bench run ``l2`` (core reset
              zero credits while the L2 believes it holds  the cache leaves reset holding 8 credits and with sectors outstanding, a
              them, and stale beats land in new slots      nothing arrives before its first request     miss in the first cycle after
                                                                                                        reset, a credit in the first
                                                                                                        cycle after the first
                                                                                                        request); L2 and fill model
R7   high     A copy in core reset never completes the     ``config_registers`` is reset by the ring    bench run ``ring`` (descriptor
              ring handshake, so copies downstream never   reset only, and applies and acknowledges     write and invalidate during a
              see the packet, and the copy leaves reset    packets while the core is in reset           core reset, then traffic)
              with an empty descriptor table
R8   medium   A packet sent in the window between          The ring reset resets the whole ring and its bench run ``ring`` (a packet at
              ``ring_rst_n`` rising and the synchronized   controller; the first ring edge at which a   exactly the first allowed edge;
              reset falling is lost and the controller     packet may start is specified (edge 4)       ring reset in mid-packet)
              waits forever
R9   medium   Chains stitched by location mix ``ring_clk`` No chain mixes clocks (chain 15 is the       first full layout pass: scan
              and ``clk`` flops and miss hold by about 250 ``ring_clk`` chain); each chain leaves       shift simulation of the routed
              ps; abutted copies have no hold margin       through a negative-level lockup latch; scan  netlist, and shift-mode hold at
                                                           ports have shift budgets                     the fast corner
R10  high     At 53% a bank column of four (168 um) does   Both bank columns stand east of the notch;   floorplan script's macro check;
              not fit under the notch with halos           the metadata macro moves to the northeast    floorplan check in CI
                                                           corner
R11  high     Rows of 12 um beside macros get no taps, so  Every row beside a macro is at least 14 um   early sign-off run on the
              the west registers fail the 30 um tap rule   long or blocked                              placed layout in CI
R12  medium   SRAM clock pins hung on existing leaves      SRAM clock pins are sinks of the register    first full layout pass: clock
              raise slew above 60 ps and shift skew by     tree with their own drivers, balanced with   slew and skew after the tree,
              37 ps                                        the registers on their paths                 macro pins included
R13  low      M5 and M7 run vertically, and the hit path   Plan corrected: only M6 crosses a bank east  this document and the
              stage list was 11 to 12 cycles               to west; the hit path is 10 cycles           specification
R14  high     Surface 2 clears to red; cleared tile T is   Every applied write invalidates every line   bench run ring (both cases,
              cached and T+1 is not. A write turns the     and metadata entry. A ring reset holds       req_ready through the reset
              color blue, and the next footprint across    req_ready low until it has ended and the     and the flush); every run
              both returns red from T and blue from T+1. A cache is idle, then invalidates the same way checks the current clear color
              ring reset during a clear fill writes color                                               and refetch after a write
              0 into a line that stays valid under its
              tile address, and requests after
              reprogramming hit it
R15  high     The metadata macro turned a quarter to face  The macro stands upright with its pins west  floorplan check in CI (macros
              south has its fins and gates across those of (already so, for pin access); the floorplan  item) and its bad floorplan
              the die, which the process cannot make;      check fails any quarter turn                 case
              placement, DRC and LVS of the abstract still
              pass
R16  medium   A request at u 32 waits while a write        Both texels of a pair are clamped, u+1 with  bench run footprints (the
              narrows the surface from 64 to 8 texels;     a carry bit (already so); the result beyond  waiting request, u and v at
              with only u+1 clamped, x0 is 32 in tile 4    the surface is specified                     16383, W-1 and W-2)
              and x1 is 7 in tile 0, in one set, and two
              fills are queued for one line
R17  medium   With a stage between victim choice and the   Victim choice, tag write and references stay bench run sets (A and B back
              tag write, footprint A's hit on line L is    in the resolve stage, and repair stages go   to back with three ways held);
              not yet counted when B, one cycle behind,    only ahead of it (already so); rule in the   make bench-depth with a second
              evicts L; A then reads B's tile              specification                                compare stage; monitor: no
                                                                                                        victim holds a reference
R18  medium   With two repair stages ahead of the bank     None needed: a fill's first write comes at   bench run fills (M one to
              read, hit H is followed by M on four cleared least 14 edges after its allocation, so      seven edges behind H: latency
              tiles; M's 16 clear beats take the banks     fewer than 11 added stages keep H ahead;     10; 11 in make bench-depth);
              first and H answers near edge 27, against 14 rule in the specification for a shorter fill monitor: every fill gap at
                                                           path                                         least 14
==== ======== ============================================ ============================================ ==============================

On the routed layout of the first full pass every covering test and run
passed: the testbench runs named above, both protocol models with each fix
removed in turn failing as expected, the scan shift simulation through all 16
chains of the routed netlist (R9), shift-mode hold at FF (+10.3 ps) in the
sign-off run (R9), the tap rule in the early and the full sign-off runs (R11),
and clock slew, skew (36 ps) and insertion with the ten SRAM clock pins among
the sinks (R12).

For the second review each case was run on the design as it stood. R14 failed
there: the ring, resets, sets, footprints and both random runs failed on the
RTL before the fix, and all ten pass after it. R16, R17 and R18 passed on the
design as it stood and it was left alone, with the rules written into the
specification. R15 was already met by the placed layout, which the floorplan
check now holds to.

Release 1.1 plan
----------------

The plan for release 1.1 (a write to BASE, META or CLEAR drops only its own
surface's lines) was reviewed twice against the requirements and the released
design. The first round (E1 to E4) came before the work was asked for and
changed the plan itself. The second round (E5 to E9) read the changed
specification and interface and the RTL patch, and showed each fault with a
directed simulation of the patched RTL; E5 and E6 pass on release 1.0's RTL,
so they come from the change. The change's own rule that SIZE and PITCH writes drop
nothing stands, so E5 is fixed in the contract at the ring, not in the RTL.

==== ======== ============================================ ============================================ ==============================
No.  Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==============================
E1   high     Surface 2's tile 5 is cached with code 3 in  A BASE, META or CLEAR write still drops      bench run surfaces (memory and
              a cached metadata sector; memory is fast-    every metadata entry; the contract for       metadata rewritten under a
              cleared and CLEAR2 written; with metadata    rewritten memory is stated for 1.1           surface, codes changed, then
              kept, the refetch reads code 3 and returns                                                a CLEAR write: the new image
              the old image                                                                             returns)
E2   medium   About 1,000 nets are touched; a plain        Start cells locked around placement, removed ECO record (runs/): cells
              incremental route and repair move            cells listed under the frozen table's        added, moved and nets rerouted
              neighbours and resize start cells, so bounds except, changed nets routed with the other   against the goals; the plain
              set from the touched set fail                wiring held, goals set before the first run  route of trial a missed them
E3   medium   The ECO's bench could fall back to the       CI runs the ECO configuration's lock,        CI step bench-rebind in
              release run when CI time is short, so a      design, bench, coverage and mutant checks    release 1.1; CI step bench in
              landing of the patch goes untested           on every landing                             release 2.0, whose RTL holds
                                                                                                        the change
E4   low      On 1.0's RTL the rebind workload's model     RTL and bench are separate patches; the      make rebind-figure-1.0 (the
              expects hits and reads the refetches as late reference model has a switch for 1.0's rule  rebind run on 1.0's RTL with
              hits, so the run fails instead of measuring                                               +invalidate_all)
E5   high     Surfaces 3 and 4 share tile 0x201 and 3      The contract names every surface that has    bench run surfaces (a narrowed
              owns its line; SIZE of 3 narrows it off the  read the tile since the last invalidate,     owner and a retired surface,
              tile, which drops nothing; the tile is       narrowed, moved and retired ones included,   each through a rewrite with a
              rewritten and CLEAR4 written; surface 4 hits or an invalidate                             CLEAR to every reader: the new
              and returns the old color. Likewise a                                                     image returns; without the
              retired surface's memory rebound to another                                               retired or narrowed surface's
                                                                                                        write the bench fails)
E6   medium   Surfaces 1 and 2 are equal and each owns one Surfaces over the same tiles change BASE,    bench run surfaces (shared
              of two tiles; CLEAR1 alone is written; a     META and CLEAR together: the other's same    tiles: owner swaps by BASE,
              footprint of surface 1 returns old color     register is written, or an invalidate sent,  META and CLEAR; a hit returns
              from one tile and new from the other, and    before either is read; the interface says so the owner's clear color)
              the interface contradicted itself on it
E7   low      On an idle cache a request accepted at the   Interface: a request accepted at or after    bench run surfaces (requests
              edge at which a CLEAR write is applied       the edge at which the packet is applied sees accepted before, at and after
              returns the new color, where the interface   the new state (as in 1.0)                    the edge at which req_ready
              promised the old                                                                          falls for the write)
E8   low      Surfaces with BASE 0x600 pitch 2 and BASE    Specification: tiles are shared only where   bench run surfaces (two fills,
              0x601 pitch 1 map tile 0x601 into two sets;  both surfaces place them in the same set;    both hit; a CLEAR of either
              it is fetched twice and held in two lines    otherwise two lines, each with its owner,    drops only its own line)
                                                           both correct
E9   low      The rebind figure had no definition; one RTL The interface defines the window (ten        rebind run (3,972 on 1.1,
              gave 3,860 to 3,986 over windows of 2,001 to rebind periods after a warm-up); the         3,218 on 1.0)
              20,001 cycles                                specification derives the budget (3,972)
==== ======== ============================================ ============================================ ==============================

Release 2.0 plan
----------------

The plan for release 2.0 (release 1.1's function at 800 ps) was reviewed
before the work began (G1 to G3), and the changed specification and interface
were reviewed again after the RTL was pipelined (G4 to G9), from the
requirements, the release 2.0 plan, the specification and the interface alone.
G4 and G5 describe behaviour that the RTL already had and the specification
did not state. G3 was revisited and G6 fixed in closure, after the first full
pass.

==== ======== ============================================ ============================================ ==============================
No.  Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==============================
G1   high     With a stage between tag compare and tag     The span stays as in release 1.1: victim     make tag-unit (both cases at
              write, footprints A and B one clock apart    choice, tag write and the references of hits one and two compare stages;
              miss on one cold tile and allocate it twice; and allocations stay in the resolve stage,   each fails on its bad tag
              with a stage after resolve, A's hit on way 0 and a stage between compare and resolve is   array, tag_forward_cut and
              of a full set is not yet counted when B, one covered by forwarding allocations and        tag_late_hit_reference); make
              clock behind, evicts way 0                   evictions to the compares behind             bench-depth; tag pipeline
                                                                                                        model
G2   medium   A trial that lists only failing endpoints    The trial lists every endpoint below +50 ps  make slack-table; the release
              misses paths placed at +20 ps, which routing by unit and start point, and each is cut in  2.0 trial record in runs/ and
              and sign-off push 23.5 to 51.5 ps further    the RTL or given a physical cause            the first full pass's sign-off
                                                                                                        slack
G3   medium   A bare register at the L2 data pins removes  No pin register: the slot and line-buffer    sign-off setup at SS on the L2
              the slot path but, with a 0 ps minimum input loads are enabled from registers, and each   inputs, +18.4 ps on run 35
              delay, needs hold delay cells on all 257     data bit passes one gate after the pin       (+1.4 on run 26), and 314
              inputs                                       buffers. After the first full pass, their    hold buffers behind them (771
                                                           hold is repaired once on extracted wires,    on run 26), against release
                                                           ahead of the fan-out, without padding        1.0's 550 on all inputs
G4   high     The line buffer, which now loads the bus     None in the RTL: a buffer hit also needs the bench runs resets (core reset
              while it awaits its beat, is said to skip    buffer's sector to be a valid entry of the   with fills outstanding) and
              the macro read when it holds the sector;     tags, which reset, invalidate and drop       surfaces (metadata rewritten,
              after a core reset or an invalidate in that  clear. The specification now says so         then a CLEAR write)
              state a lookup could read a stale or
              undriven sector
G5   medium   The rebind figure holds only if the drain    The specification states that the            bench run rebind (3,968 texels
              ends at the applying edge; held until the    acknowledge raised at the applying edge ends per kcycle)
              four-phase handshake returns, each packet    the drain, as the RTL does
              would cost 31 to 37 edges and the figure
              would fall to about 3,930
G6   medium   The response and skid registers stand in the The response register, its valid bit, the    sign-off slack at SS on run 35:
              bank channel, 70 to 90 um from the response  skid count and the response clock gate stand response outputs +168.0 ps
              pins, so rsp_ready and rsp_texel cross       in a strip by the west pins; the skid        (+144.3 on run 26), rsp_ready
              column A inside the 365 ps port budgets      entries stay by the crossbar, whose path     +63.7 ps (+65.0)
                                                           into the response register has a cycle
G7   low      The 14-edge minimum from allocation to first The specification gives the minimum as       make monitor (smallest gap 14
              fill write was derived with the metadata     measured on every allocation, line-buffer    edges in seven runs)
              macro read, which a line-buffer hit skips    hits included
G8   low      A spare grid point in the middle of the      Such points are dropped; the count stays     make check-spares (count and
              notch cannot move to free rows within half a near 1%                                      spread)
              pitch, and the plan did not say what then
G9   low      The interface's list of reasons for          Interface corrected                          the interface; the locked
              req_ready low left out the miss queue, so a                                               testbench is unchanged
              testbench written from it would flag a
              correct stall
==== ======== ============================================ ============================================ ==============================

Release 2.1 plan
----------------

The plan for release 2.1 (ring operation 3, invalidate surface, as a
metal-only ECO with spare cells on release 2.0's routed layout) was reviewed
before the ECO's first run. H1 concerns the sources, H2 and H3 the netlist
patch and its timing, H4 the route and H5 the spares. The plan carries each
fix (*Boomslang-TXC texel cache*, section *Release 2.1: invalidation of one
surface*), and the last column names the check or run that covers it. Each
of them passed on release 2.1's layout in the release runs 42 and 43 (*Runs*,
section *Release 2.1: invalidate surface as a metal-only ECO*).

==== ======== ============================================ ============================================ ==============================
No.  Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==============================
H1   high     Changing rtl/, model/ and tb/ in place for   The sources stay release 2.0's; the RTL and  CI's lock, design, bench and
              operation 3 fails the specification lock,    bench changes are patches in eco/, applied   equivalence steps on release
              and the flow can no longer rebuild release   to a copy with a design description of its   2.0; the 2.1 configuration's
              2.0's routed layout, which is the ECO's      own                                          bench and equivalence on the
              start                                                                                     copy
H2   high     A patch taken from the synthesized netlist   The new synthesis is matched to the routed   sign-off's equivalence of the
              changes the register write enable but misses netlist by value, and every copy of a        ECO's netlist against release
              the copies that repair made of it, which     changed net is cut in                        2.1's resynthesized RTL; bench
              feed the enables of 80 clock gates; gates                                                 case of operation 3 with each
              left on the old decode load a register on                                                 register number on several
              operation 3                                                                               surfaces
H3   medium   The new decode sits on the block's worst     The mapped patch is timed on release 2.0's   sign-off's slack in both modes
              shift-mode path (packet_op to a descriptor   database with estimated wires before         on the ECO's layout, with the
              clock gate's enable), and the spares are x1  routing; the sized driver of a wide net      changed paths listed before
              cells                                        stays its driver; a BUFx3 spare drives       and after
                                                           distance; the stage stops if no mapping
                                                           meets the margins
H4   medium   Holding every other net's wires repeats the  Changed nets keep their wires and only new   sign-off's frozen figures
              route that stopped in release 1.1 with new   branches are routed; a held net is released
              pins shut in by held wires                   only where it shuts a new pin in or leaves a
                                                           violation against one, and counts as
                                                           rerouted
H5   medium   Spares found by name leave a used spare in   Used spares keep their names and are known   make check-spares on release
              the spare list as free and in the spare      by their connections; on release 2.1's       2.1's layout, and its bad
              check's counts; renaming used spares instead layout the check reports the spares left and input (a used spare listed as
              counts each as a cell removed and one added  each kind's worst distance, and the run      free)
              against the zero-cell goals                  record gives them
==== ======== ============================================ ============================================ ==============================
