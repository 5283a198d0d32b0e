Release 2.1 testbench
=====================

Release 2.1 adds ring operation 3, invalidate surface. Word 0 bits 15:12
hold 3 and bits 11:8 the surface, and the register number and both data
words are ignored. The packet is applied like a write once the cache is idle,
drops every line that the surface owns and every metadata entry as a BASE
write to that surface does, writes no register, and takes the four-phase
handshake. Operations 0 and 4 to 15 stay no-ops.

The testbench patch ``eco/surface_bench.patch`` keeps every check of release
2.0's bench and adds the cases below. The model drops the surface's lines for
operation 3 through the same path as a BASE write, and the bench takes the
packet as pending, with ``req_ready`` low, until it comes back.
``make src-2.1`` applies it after the RTL patch.

Cases
-----

The cases run in the surfaces run (``+test=surfaces +added_stages=2``),
after release 1.1's cases, because the bench already has twelve runs, which is
sign-off's limit. ``+test=invalidate_surface +case=NAME`` runs one case alone.
Every surface gets a region of its own above tile address 2000_0000, with a
cleared tile at (0, 0), raw tiles at (1, 0), (3, 0) and (3, 3), a compressed
tile at (2, 1) and a raw tile under its last texel. Surface 12 lies over
surface 11 four tiles to the right, in the same sets, so that one line can be
read by one surface and owned by the other.

A refetch is a miss that requests the tile's sectors and its metadata sector
again, and a kept line is a hit answered in 12 edges with no L2 request. The
register check invalidates the cache and reads every surface's cleared tile
and last texel, where a changed CLEAR, SIZE or PITCH shows in the texels and
a changed BASE or META in the L2 addresses. Data words that the cases call
ignored would change any register that they were written to.

================= ======================================== ==========================================
Case              Checked                                  First failed check on release 2.0
================= ======================================== ==========================================
own_lines         raw, compressed and cleared tiles of the surface 5 tile (1, 0) answered in 12
                  packet's surface refetched, another      edges, expected a refetch, and the tile
                  surface's line kept, and a line that 11  and its metadata sector not fetched again
                  reads and 12 owns refetched after 12's
                  packet
other_lines       three lines of surfaces 9 and 14 kept,   the kept lines pass, and the packet's own
                  and the line of 12 that 11 reads kept    line is answered in 12 edges
                  after 11's packet
registers         texels equal before and after packets    cleared tile answered in 12 edges, and a
                  to CLEAR, BASE and META, tiles rewritten rewritten tile returned the image from
                  in memory (raw to compressed, cleared to before the rewrite
                  raw) with their new image after packets
                  to SIZE and PITCH, register check
forwarding        three packets, one with word 0 bits 7:3  ``req_ready`` stayed high while the
                  set, held beside a slow miss with        packet waited for a miss, and the packet
                  ``req_ready`` low and forwarded as sent  came back with the miss outstanding
traffic           applied between footprints, none taken   ``req_ready`` did not fall, and the tile
                  while ``req_ready`` is low, every        of the packet's surface was not fetched
                  earlier one answered before it rises,    again
                  the surface's tile fetched only after,
                  one response each, in order
no_lines          surface 13 owns no line, four lines      metadata sector of a new tile beside a
                  kept, a new tile beside a resident one   resident one not requested
                  fetches its metadata sector again,
                  register check
register_numbers  numbers 0 to 7 with data on surfaces 0,  register number 0: the surface's line
                  5, 10 and 15, each packet refetching its answered in 12 edges
                  surface's line and keeping another's,
                  register check after each surface
other_ops         operations 0 and 4 to 15 on surfaces 2,  passes, as expected
                  7 and 13 back beside a slow miss with
                  ``req_ready`` high, lines kept, register
                  check
ring_reset        held at a ring reset: not forwarded,     held packet came back with a miss
                  zero descriptors, every line refetched.  outstanding
                  Sent at the release: back only after the
                  miss from before the reset, zero
                  descriptors until written
core_reset        sent in a core reset: back before it     held packet came back with a miss
                  ends, every line refetched, CLEAR kept.  outstanding
                  Held when the reset begins: back during
                  it. Register check
================= ======================================== ==========================================

The surfaces of the register numbers take each bit of the surface field
both ways. In forwarding and no_lines the first error on release 2.0 is the
scoreboard's own ("sector 0 of tile 29111d7f requested before its metadata
sector", because the bench expects the metadata entries dropped), and the
case's failures follow in the same log.

Resets follow *Boomslang-TXC interface*, sections *Resets* and *Ring and
registers*, and the specification's *Clocks, resets and modes*. A ring reset
drops the packet that the node holds, so an operation 3 waiting for a busy
cache is neither applied nor forwarded. The cache cannot show whether it was
applied, because the reset zeroes every descriptor and the flush at its
release drops every line and metadata entry, so the case checks the ring.
The configuration registers count a core reset as idle, so an operation 3 is
applied and forwarded during the reset, and the reset itself drops every line
and keeps the descriptors.

Release 2.0 comparison
----------------------

``make bench-2.1-on-2.0`` applies the bench patch alone to a copy of release
2.0's sources and runs each case alone in the simulator there and on the
release 2.1 copy (23 s). A case that tells operation 3 apart must end on
release 2.0 with ``BENCH FAIL`` and an error line, so that a crash or a build
error is never taken for a failure. The other_ops case must pass on both.

::

   PASS own_lines on 2.0: fail, first error: operation 3, own lines, raw tile: surface 5 tile (1, 0) answered in 12 edges, expected a refetch
   PASS traffic on 2.0: fail, first error: operation 3 in traffic, surface 5: tile 250ad465 of surface 5 not fetched again after packet 3502 5fa7 d23b
   PASS ring_reset on 2.0: fail, first error: operation 3 at a ring reset, held: packet 3500 5fa7 d23b came back with a miss outstanding, so before it was applied
   PASS other_ops on 2.0: pass
   bench-2.1-on-2.0: 20 passed, 0 failed

The target's judge was seen to fail once. In its first version the status
files had another name, and every case was reported as broken.

Six changes of the operation 3 logic were made by hand on copies of the
release 2.1 RTL and run with ``+test=invalidate_surface``. Each failed:
release 2.0's write decode (a BASE write in every packet, L2 addresses
outside every waiting tile), no drop (refetches answered in 12 edges), a
handshake on operation bits 1:0 (operations 7, 11 and 15 held with
``req_ready`` low), every line dropped (hit latency 213 edges), CLEAR loaded
by operation 3 with register number 4 (register check), and apply without
idle (packets back with a miss outstanding). Release 2.0's write decode, no
drop and the handshake on bits 1:0 are kept as mutants (below), and the
other three are not kept.

Mutants of the patched lines
----------------------------

Sign-off's draw holds no mutant in the three lines of logic that the RTL
patch adds, so ``make mutants-2.1`` changes those lines by hand. Each mutant
(``tests/cases/mutant_surface_*.patch``) is applied to its own copy of the
release 2.1 sources after both patches, and the case that must catch it is
run alone. A mutant is caught only when its run ends with ``BENCH FAIL`` and
an error line, and a crash, a build error or a patch that does not apply
fails the target.

==================== ========================== ================ ==================================================
Mutant               Change                     Caught by        First error
==================== ========================== ================ ==================================================
handshake_no_op3     operation 3 left out of    forwarding       sector 0 of tile 29111d7f requested before its
                     the handshake                               metadata sector 1ce6b0519
handshake_low_bits   handshake on operation     other_ops        operation 5 on surface 13: packet 5d02 5f28 db3f
                     bits 1:0 not zero                           came back only after the miss was answered
write_not_invalidate release 2.0's write        registers        tag 2bab surface 5 u 2 v 3: texels d23b5fa7 (four
                     strobe (operation not 2)                    times), expected afa2941b
write_bit0           write strobe on operation  registers        as write_not_invalidate
                     bit 0
drop_no_op3          release 2.0's drop, no     own_lines        operation 3, own lines, raw tile: surface 5 tile
                     term for operation 3                        (1, 0) answered in 12 edges, expected a refetch
drop_base_only       operation 3 drops only     register_numbers operation 3 on surface 0, register number 1:
                     with register number 0                      surface 0 tile (1, 0) answered in 12 edges,
                     (BASE)                                      expected a refetch
==================== ========================== ================ ==================================================

The target took 9.6 s for the six runs, one after another. In forwarding the
scoreboard's error comes first, as on release 2.0, and the case's own checks
follow (the packet came back with a miss outstanding and ``req_ready``
stayed high). Both write mutants let operation 3 load CLEAR of surface 5
with the packet's data words (d23b5fa7).

A write strobe decoded on three bits, with bit 3 or bit 2 of the operation
left out, was also made and is not kept, because it passed all twelve bench
runs, each run alone in the simulator. The ring node holds word 0 from
the packet's last word until the acknowledge has come back and requests
only for operations 1 to 3, so bits 3 and 2 are zero whenever the registers
apply a packet. This comes from reading the RTL, and no proof was run.

The target was seen to fail once, with a seventh mutant that changed only the
comment above the write strobe:

::

   CAUGHT handshake_no_op3 by forwarding (15 errors), first: sector 0 of tile 29111d7f requested before its metadata sector 1ce6b0519
   MISSED comment_only: own_lines passed
   mutants-2.1: 1 caught, 1 not caught

A mutant with a syntax error and a mutant without a patch file were both
reported as ``BROKEN``. None of the three is kept.

Sign-off
--------

``make bench-2.1`` (lock, design, bench, coverage and mutants of the release
2.1 configuration) passed every check in 927 s (15.5 minutes). The run was
held to four cores (``taskset -c 0-3``, so sign-off's default of one job a
core gives four) while other work kept the machine's load near 6. The bench
check took 472 s of it, coverage 491 s beside it, and mutants 922 s in all.

=============================== ========================= =========================
Figure                          Release 2.0's bench       With the bench patch
=============================== ========================= =========================
Bench runs                      12 of 12                  12 of 12
Surfaces run                    24,757 edges, 0.7 s       69,644 edges, 2.7 s
All twelve runs, one at a time  21 s                      24 s
Coverage, lines                 100.0% (941 of 941)       100.0% (941 of 941)
Coverage, branches              99.7% (325 of 326)        99.7% (325 of 326)
Mutants caught, all             29 of 30                  29 of 30
Mutants caught, control         18 of 20, 1 equivalent    18 of 20, 1 equivalent
Survivors                       9, 96, 109                9, 96, 109
Wall time                       608 s                     927 s
=============================== ========================= =========================

The left column is release 2.0's bench on the release 2.1 copy, before the
bench patch existed, run as the same checks with ``-j 4`` under a lighter
load, so the two wall times are not a measure of the patch. The twelve
runs, one at a time, take 3 s more. Both columns give a hit throughput of
4,000 texels per kcycle, hit latency 12, decode latency 13 and rebind 3,968.
The one branch not reached is the one that release 2.0's bench leaves
(``address_generator.sv`` line 382).

Sign-off's draw comes from each expression's text and has no mutant in the
lines that the RTL patch adds. Every mutant has the verdict that release
2.0's bench gives it on the same copy, and the three survivors are release
2.0's, which ``make proofs`` proves invisible at the ports. The harnesses of
mutants 9 and 109 hold release 2.0's ``config_registers``, and that of 9 its
``ring_node`` too, which the RTL patch changes, so ``make proofs-2.1`` runs
the same proofs on the release 2.1 copy (17 minutes):

::

   PASS descriptor_clock: descriptor_edge clock on release 2.1 ended PASS as expected
   PASS metadata_address: metadata_lookup address on release 2.1 ended PASS as expected
   PASS tag_stall: tag_stall_reset stall on release 2.1 ended PASS as expected
   PASS pitch_reset: pitch_reset reset on release 2.1 ended PASS as expected
   PASS descriptor_visible: descriptor_edge visible on release 2.1 ended FAIL as expected
   PASS metadata_visible: metadata_lookup visible on release 2.1 ended FAIL as expected

Not checked
-----------

- A line still pending when operation 3 is applied. The packet is applied
  only when no fill is pending, or during a core reset, which drops every
  fill itself, so the ports cannot show the pending half of the rule.
- Operation 3 in random traffic. The cases are directed and run on seed 1
  only, and the random runs send no operation 3.
- Forwarding is checked in order against the miss's response, not in edges.
- ``make proofs-2.1`` is not in CI (17 minutes). ``make bench-2.1-on-2.0``
  and ``make mutants-2.1`` are, as CI's last two steps.
