Design review
=============

The plan was reviewed against the requirements before design work, in three
passes: ordinary operation; limits, errors and mode changes; budgets. Each
finding below was shown with a concrete failing case. The plan now carries the
fix, and the last column names the testbench run, protocol model or flow run
that covers it.

==== ======== ============================================ ============================================ ==============================
No.  Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==============================
R1   high     Two compressed tiles of 2 and 1 sectors      A compressed tile's last sector is requested bench run ``fills`` (back-to-back
              whose sectors land on consecutive edges:     only after every earlier fill has written    compressed tiles, 1 to 7
              the second waits for the first tile's beats  its last beat, and fills write in allocation sectors, cleared and raw mixed,
              and writes its last beat 12 cycles after its order                                        shortest L2 latency); L2 and
              sector, against 7 + 4                                                                     fill protocol model
R2   high     The head footprint releases its line at the  References are released in the cycle the    bench run ``backpressure``
              head check, then waits on ``rsp_ready``; a   banks capture the footprint's read           (head waits with rsp_ready low
              stalled miss takes the line, a cleared fill                                               and fill beats running, other
              overwrites it, and the head reads the wrong                                               ways of the set pinned);
              tile                                                                                      pipeline model
R3   high     A FIFO bypass taken while the last entry     No bypass; the hit path is 10 cycles         bench run ``backpressure``
              leaves the read port delivers two footprints without one                                  (drain to empty, request gaps
              in one cycle, so one is lost or they swap                                                 of 0 to 3 cycles); pipeline
                                                                                                        model
R4   medium   After reset or invalidate every way of a set A way can be allocated when invalid, or      bench run ``sets`` (first
              is invalid; if only valid zero-count ways    valid with a zero count, never while pending request after each reset and
              may be evicted, no way is ever free and                                                   after an invalidate); pipeline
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
==== ======== ============================================ ============================================ ==============================

On the routed layout of the first full pass every covering test and run
passed: the testbench runs named above, both protocol models with each fix
removed in turn failing as expected, the scan shift simulation through all 16
chains of the routed netlist (R9), shift-mode hold at FF (+10.3 ps) in the
sign-off run (R9), the tap rule in the early and the full sign-off runs (R11),
and clock slew, skew (36 ps) and insertion with the ten SRAM clock pins among
the sinks (R12).
