..
   ===========================================================================
   top_place_10.rst : each bank offered its eligible payload, to global route
   ===========================================================================

#################################################################
top_place_10: eligible payloads offered per bank, global route
#################################################################

The top's setup miss of run top_signoff_2 (-0.426 ns, 55 endpoints) runs
from the port buffers' eligibility flags through the allocator and two
multiplexers in series into the crossbar output registers. The first of
them, in the port buffer, picks the leaving entry by the allocator's grant
and took 1.7 ns of the worst path after the allocator; the second is the
bank's 8-to-1 write multiplexer. A logic change took the first one off the
path: each port buffer offered every bank the payload of its entry eligible
for that bank, through a 3-to-1 multiplexer on the registered flags, and
the grant steered the write multiplexers alone (commit ``ec243d7``). The
bench passed 16 of 16 runs with unchanged figures (3.658 accesses per
cycle, load hit 9 cycles).

The top was built on it from synthesis to global route with the routed
bank of the same commit, on 8 threads, from a clean worktree. Table 1 gives
the trials against the global route of the layout of run top_signoff_2.

.. table:: Table 1. Global route of the top, slow corner

   ============================================  =========  ==========  ========  ==========
   Trial                                         Synthesis  Overflow,   WNS, ns   TNS, ns
                                                 cells      tracks
   ============================================  =========  ==========  ========  ==========
   top_signoff_2's layout, earlier RTL           34,044     10          -0.274    -5.4
   offered payloads, placement as before         42,161     3,283       n/r       n/r
   port buffers held in the crossbar's box       42,161     stopped     n/r       n/r
   the same, box over the whole corner           42,161     372         -1.409    -103.2
   ============================================  =========  ==========  ========  ==========

The second trial stopped in placement, so it has no route. Each port now
sends four payload buses to the write multiplexers in place
of one, and with the port buffers placed freely the global route ran
215% full at the band's west end, beside bank 2's north-west corner, where
the crossbar's wires turn into the band. Held in the crossbar's box, the
port buffers, their multiplexers and the crossbar took 22,918 cells, 5.5%
more than the box's rows, so the placer stopped (GPL-0301). Over the whole
corner the overflow fell to 372 tracks, but the write multiplexers' gates
lay between the port buffers and the output registers: the worst path spent
1.7 ns in the select's buffer tree and 1.27 ns in one a22oi_1 driving
118 fF to its multiplexer's last gate.

The change was taken back (commit ``5330e70``), and the top's
setup miss stays a pending item with this fourth attempt. The request
queue's guarded head read, made in the same commit, stays. Detailed
routing and sign-off were not run on these trials.
