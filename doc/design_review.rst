..
   ===========================================================================
   design_review.rst : review findings of the data cache and their fixes
   ===========================================================================

#############################################
Vestryn-DC Data Cache: Design Review
#############################################

The architecture plan of the data cache was reviewed against the requirements
before design work began. The review worked concrete cases through the plan,
recomputed its budgets and reported only faults that it could show. A second
review of the bank's hazards, the BIST start, the flush and the resets reported
five more cases. The plan was then fixed, and the specification holds the
result. The protocol and throughput models added the cases of section 4, and
section 5 lists the weaknesses that the design keeps. The specification of
release 1.1 was reviewed in the same way, and section 9 keeps the result. The
plans of releases 2.0 and 2.1 were reviewed too (sections 10 and 11).

Each table gives the failing case, its severity, the fix or the reason for
none, and the run or check that covers it. Runs are named by the testbench's
``+test`` argument, and the runs of release 1.0 pass on its RTL
(specification, section 12). Implementation runs are named as in the run
records. A check with no result recorded yet is marked so, a run that is yet
to be written is marked so too, and a case that no run covers is marked as
not tested.

======================================
1. Review of the architecture plan
======================================

Table 1 lists the findings of the first review.

.. list-table:: Table 1. Findings of the first review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a queue entry's credit returned one or two cycles after issue, a
       cycle model gives 3.59 or 3.51 accesses per cycle at Q = 4, below
       3.6. The plan's 3.64 assumed that a freed entry could be granted in
       the cycle it left. The project's throughput model did not reproduce
       3.59 and 3.51. With the credit one cycle late it gives 3.735 at
       Q = 4 (specification, section 11.5).
     - high
     - Credit loop of 2 cycles (grant at t, issue at t+2, grant again at
       t+2), two-iteration allocator, three-entry port buffers, Q not below
       the loop (specification, section 5.2).
     - throughput model (3.750 at Q = 4), ``full_load`` (3.689)
   * - R2
     - A load miss with a DIRTY victim reads word 0 at edge 6 and needs
       word 1 in a slot that the next probe's hit on the same way also uses.
       A flush of a DIRTY line fails alike.
     - high
     - The registered decision blocks one issue, and word 1 takes the data
       slot that this frees (specification, section 3.6). A second
       writeback decided at either of the next two edges is answered RETRY,
       so that the beats of two lines cannot interleave. The bubble is
       counted in the throughput model.
     - ``directed`` (dirty eviction and dirty flush followed every cycle by
       hits and stores to the same way, writeback data checked)
   * - R3
     - Set s holds V, DIRTY and LRU. A load of C evicts V. A load of V one
       cycle later misses, and its read reaches memory before V's
       writeback, so it returns the old V.
     - high
     - The victim's line enters a pending-writeback table at the decision,
       and a read of that line waits until the writeback's last beat is
       accepted (specification, section 5.4).
     - ``directed`` (evict, then reload in consecutive cycles), memory
       model's read-after-write check in all runs
   * - R4
     - Thread 1 loads A (miss) and then B (hit) in one bank from one port.
       B is answered first, against the plan's "served in order". A second
       load of the thread before A's replay gives two responses with one
       thread number.
     - medium
     - Probes in order, responses in any order. At most one request per
       thread outstanding, and RETRY for a thread with a valid link entry
       (interface specification, sections 2.3 and 2.4).
     - testbench assertion of one outstanding request per thread,
       ``directed`` (second request of a waiting thread)
   * - R5
     - Each probe reads both tag SRAMs, so SRAM power is
       2 x 26.0 + 33.4 + 68.9 = 154.3 pJ per bank per cycle, 72 mW over four
       banks, not 60 mW. A grid sized on 60 mW would miss the IR limit.
     - medium
     - Budget of 72 mW of SRAM power plus cell power. The IR shares stay at
       1.0% and 0.6% (specification, sections 10.4 and 10.5).
     - power of the routed design on ``full_load``, IR checks at both levels
       (no result recorded yet)
   * - R6
     - BIST is started while thread 7 waits on a TRANSIENT line. March C-
       and the clearing destroy the line, the fill matches nothing, and
       thread 7 is never answered and refused from then on. A probe in the
       cycle before BIST_EN rises breaks the SRAM datasheet's rule.
     - high
     - BIST start drains the cache first, MEN is low for a cycle on each side
       of a BIST_EN change, and the arrays are cleared after BIST
       (specification, section 7.2).
     - ``mbist`` (start in mid-traffic with misses outstanding, all
       requests answered, BIST passes, traffic resumes)
   * - R7
     - ``hresetn`` through a two-flop synchroniser keeps the registers in
       reset for two edges after release, so a write in the first cycle is
       lost and answered OKAY. A TAP behind a synchroniser on ``trst_n``
       misses its first TMS edges.
     - high
     - ``hresetn`` is released in step with ``hclk`` and taken directly.
       ``trst_n`` resets the TAP directly with ``tms`` high. Only
       ``rst_core_n`` is synchronised (specification, section 6.3).
     - ``resets`` (AHB write in the first cycle after ``hresetn``, TAP
       instruction scan after ``trst_n``, each at minimum length)
   * - R8
     - A core reset alone, with a read outstanding at memory, lets a fill
       from before the reset answer a later miss of the same line with stale
       data. A reset between the two beats of a fill splits it.
     - high
     - The memory controller shares ``clk_core`` and ``rst_core_n``, so no
       fill or writeback crosses a core reset (interface specification, section 3.3).
     - ``resets`` (core reset in mid-traffic with misses outstanding and a
       fill in mid-burst, memory model reset with the core)
   * - R9
     - Hold cells at about 450 SRAM inputs per bank and repeaters across
       the L add 5 to 10% to the synthesized count, which Q (about 860
       cells an entry) cannot absorb within the 76,000 cells as placed.
     - medium
     - Counted at first synthesis and first placement. A bank has 14,773
       cells placed, within its estimate. The top level has 42,462 against
       16,000, the crossbar alone about 22,000 at synthesis, and exceeds its
       limit of 32,000. The block holds about 102,000 cells against 76,000,
       which is an open miss. Q is set at 2, the smallest depth the
       two-cycle credit loop allows, which saves about 3,100 cells and keeps
       3.674 accesses per cycle (specification, section 10.6).
     - bank_synth_1, bank_place_1, top_place_2, top_place_5, queue_depth
   * - R10
     - The two tag SRAMs (2 x 702.83 um) along the 1,650 um pin edge block
       Metal1 to Metal3 and every straight Metal4 track. They leave 244 um
       for at least 521 pins that need 250 um.
     - medium
     - A cell strip of about 60 um between the pin edge and the tag SRAMs,
       so that the pins spread over the whole edge (specification,
       section 9.2).
     - bank floorplan and global route with no overflow along the pin edge
       (no global route recorded yet, bank_place_1), floorplan check in CI
       on the pin side

=================
2. Second review
=================

Table 2 lists the cases of the second review.

.. list-table:: Table 2. Cases of the second review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A fill's second write and a victim's second read claim one data SRAM
       cycle. Probe D latches its tags at edge 3 and decides at edge 5 to
       evict a DIRTY line of way 0, with data reads at edges 6 and 9. A fill
       for way 0 of another set that latched its tags at edge 5 writes at
       edges 8 and 9.
     - high
     - No probe is issued in the two cycles before a fill's tag read, so
       all older probes have decided and a bubble that it raises delays the
       fill (specification, section 3.7).
     - ``directed`` (fill two cycles after a dirty eviction in the same
       way), pipeline model with and without the hold
   * - C2
     - Starting memory BIST during operation destroys all DIRTY lines.
     - high
     - After the drain and before BIST_EN rises, the banks walk all sets and
       ways, write back each DIRTY line and wait until the last beat of
       each is accepted (specification, section 3.10).
     - ``mbist`` (stored data survive the run)
   * - C3
     - A flush is answered OK before memory has the data, when the dirty line
       was already evicted and its writeback waits, or with the flush's
       writeback still queued.
     - high
     - OK only when no writeback of the bank is outstanding. A flush that
       hits a DIRTY line answers RETRY (specification, section 3.4).
     - ``directed`` (flush OK only once memory has the data), flush check
       of ``random`` seeds 1 and 2
   * - C4
     - Three stores to three lines of one set can be refused indefinitely,
       because each fill is evicted by the next store's miss before its
       store is resent.
     - high
     - A line fetched for a store is reserved for the storing thread until
       that thread's store hits. Engines must resend refused stores
       (specification, section 3.8).
     - ``directed`` (three threads storing to three lines of one set,
       resending at a fixed period), message model's reservation check
   * - C5
     - With no minimum reset length, an AHB read after a short ``hresetn``
       can take the acknowledge of the read before the reset.
     - medium
     - Minimum length of each reset, derived from its handshakes:
       ``hresetn`` 8 ``hclk`` cycles, ``rst_core_n`` 7 ``clk_core`` cycles,
       ``trst_n`` 2 ``tck`` cycles (specification, section 6.3).
     - ``resets`` (``hresetn`` at minimum length, released in each cycle of
       a register handshake)

================================================
3. Findings from the specification's derivations
================================================

Deriving the specification's sizes and margins brought out the case of
Table 3.

.. list-table:: Table 3. Findings from the derivations
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A response credit is taken at issue (edge 3) and returned at the
       earliest pop (edge 9), and the issue at edge 10 is the first to reuse
       it. A response FIFO of 4 entries thus lets a bank issue at most 4
       probes in 7 cycles, 2.29 accesses per cycle over four banks.
     - high
     - Response FIFO of 8 entries, one more than the 7-cycle loop
       (specification, section 5.3). At Q = 4 the throughput model gives
       2.18 accesses per cycle with 4 entries, 3.24 with 6 and 3.75 with 7 or
       more.
     - throughput model, ``full_load`` (3.689)

=========================
4. Findings of the models
=========================

Table 4 holds the cases that the protocol and throughput models report
(specification, section 11). Cases M1 to M6 name the fault that plants the
case back into its model.

.. list-table:: Table 4. Findings of the models
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``pipeline-fill-hold``. A flush of a DIRTY line in way 0 reads word 1
       at the same edge at which a fill writes word 1 of another set into
       way 0. This is case C1 found at the pipeline's own timing.
     - high
     - Issue hold of two cycles before a fill's tag read, and the dirty
       bubble also blocks the fill (specification, section 3.7).
     - ``directed`` (case C1), pipeline model
   * - M2
     - ``protocol-store-reserve``. Thread A's store miss fills L0 and A is
       refused at replay. Thread C's store miss to L2 evicts L0 before A
       resends, and A misses again.
     - high
     - Store reservation (specification, section 3.8), as C4.
     - ``directed`` (case C4), message model
   * - M3
     - ``protocol-flush-reservation``. Thread B flushes L0 while it is
       reserved for A, and A's resend misses again.
     - low
     - None in release 1.0. A flush must leave no copy of the line, so the
       reservation ends with it. The weakness stands as W3, which release 1.1
       bounds.
     - not tested in the testbench
   * - M4
     - ``protocol-flush-wait``. A DIRTY flush answered OK at its decision is
       answered before memory holds the line.
     - high
     - OK only with no writeback outstanding in the bank, as C3
       (specification, section 3.4).
     - ``directed`` (case C3), message model
   * - M5
     - ``protocol-raw-hold``. A load miss of a line whose writeback is still
       queued passes that writeback at memory.
     - high
     - Miss FIFO head held while its line is pending, as R3 (specification,
       section 5.4).
     - ``directed`` (case R3), message model
   * - M6
     - ``pipeline-forward``. Two loads of one missing line in consecutive
       cycles make two copies of the line without forwarding.
     - high
     - Two forwarding registers (specification, section 4.2).
     - ``directed`` (one missing line from two ports in one cycle, read
       once), pipeline model
   * - M7
     - Response FIFO of four entries gives 2.18 accesses per cycle at Q = 4.
     - high
     - As S1.
     - as S1

===================
5. Known weaknesses
===================

Table 5 lists the weaknesses that were found by reasoning and by the reviews
of releases 1.1 and 2.0, each with the reason why it is kept. Release 1.1
bounds W1 and W3, release 2.0 closes W13, and release 2.1 bounds W11 but for
the refusals stated in its row. Rows W8 to W15 are the weaknesses that
release 1.1 keeps, rows W16 to W21 those that release 2.0's layout and
checks showed, row W22 the one that the plan of release 2.1 shows, and row
W23 one that release 2.2's bench cases show.

.. list-table:: Table 5. Known weaknesses
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - In release 1.0, two threads that keep missing in one set keep both
       ways TRANSIENT and can refuse a third thread's miss without limit.
     - low
     - Bounded in release 1.1 by the miss record with its successor
       (specification, section 3.11). Release 1.0 keeps the weakness.
     - ``starve_miss``, ``record_successive`` and
       ``record_refused_successor`` of ``+test=starvation``, in every bank
       (runs starvation_cases and bench_2_0)
   * - W2
     - A flush is answered RETRY while any writeback of its bank is
       outstanding, so under continuous dirty evictions in that bank it can
       be refused for as long as they last.
     - low
     - A flush answered OK must wait for memory in any case, and the
       refusals end when the writebacks pause (interface specification,
       section 7).
     - not tested
   * - W3
     - In release 1.0, flushes from other threads can end a line's
       reservation again and again, so the owner's store can be refused
       without limit.
     - low
     - Bounded in release 1.1 by the reservation's count of refused flushes
       (specification, section 3.8). Release 1.0 keeps the weakness.
     - ``starve_flush``
   * - W8
     - Release 1.1. A thread held or refused in the recorded set while the
       record already names another successor is bounded only once it is
       named. Each hand-over empties the successor, and a thread whose miss
       in the set the next record meets first is named ahead of it, so new
       threads missing first after every hand-over can refuse it without
       limit.
     - low
     - One successor takes 7 flops. A full bound would take a mask of the
       threads waiting in the set, with round-robin naming, 64 flops in each
       bank, and the case needs a new thread missing in the set ahead of it
       after every hand-over.
     - not tested
   * - W9
     - Release 1.1. A miss that finds no usable victim in another set while
       the record is valid is not recorded. It is bounded only from the
       refusal at which it takes the record itself, and other threads
       refused for want of a victim in the bank can take the freed record
       first. Each hand-over keeps the record in its set, so the record can
       stay taken without end while other threads keep missing in that set.
     - low
     - The bank holds one record, whose matches are one registered compare
       beside the forwarding registers. The case needs two sets of one bank
       without a usable way at the same time.
     - not tested
   * - W10
     - Both releases. A miss refused for lack of a miss credit or a free
       writeback slot is not recorded, and other threads' misses and dirty
       evictions in the bank can repeat the refusal without limit. The
       recorded thread's bound starts only at a decision that finds the
       credits.
     - low
     - The bank's two miss credits and two writeback credits serve all its
       threads and come back within memory's bounded time. Keeping one for
       a thread would hold back the misses of the others.
     - not tested
   * - W11
     - Releases 1.1 and 2.0. A reservation whose owner never sends its store
       again keeps its way locked until a flush from another thread
       invalidates the line after 63 refused ones, 64 flushes in all, where
       in release 1.0 the first flush ended it. A miss recorded in that set
       waits for as long. Release 2.1 keeps two parts of it. A miss refused
       while its set's LRU way is TRANSIENT rewrites that entry and raises
       no count, so such refusals last until that line's fill, whose time
       the specification does not bound. Raises written through the rewrite
       path bypass the forwarding registers and can be lost to a probe of
       the set at either of the next two decisions, so ending a reservation
       takes up to 192 writes of its entry, not 64.
     - low
     - Bounded in release 2.1, in which every probe that writes the entry of a
       reserved line and leaves it reserved raises the count, and the raise at
       63 ends the reservation (specification, section 3.8). The LRU bit moves
       only at hits and allocations, and the TRANSIENT line's fill makes a way
       usable or starts a reservation whose count the refusals raise.
       Forwarding the rewrites would need the forwarding registers' early tag
       match to change, beyond a metal-only fix.
     - not tested in releases 1.1 and 2.0. In release 2.1 the ``abandon_*``
       cases of ``+test=starvation`` in every bank (run bench_2_1), and the
       models pipeline21 and pipeline21_record (run protocol_model_2_1)
   * - W12
     - Both releases. A store or flush that meets a TRANSIENT line is
       answered RETRY and is neither a miss for the record nor a flush for
       the count. Other threads that flush the line and miss on it again
       between its resends can refuse it without limit.
     - low
     - A chain holds a store only at its head (specification, section 3.3),
       and a flush must wait for the fill so that no copy stays after an OK.
       The case needs the line flushed and loaded again between each of the
       thread's resends.
     - not tested
   * - W13
     - Release 1.1. No register or TAP field tells release 1.1 from release
       1.0, while a flush of a line reserved for another thread is answered
       OK in one and RETRY in the other.
     - low
     - Closed in release 2.0, whose revision field reads 2 in bits 3:0 of
       the ID register and in the IDCODE's version field (interface
       specification, sections 4.2 and 5.1). Releases 1.0 and 1.1 still read
       alike, and the commit and the checksums in the hand-off manifest tell
       them apart.
     - ``ahb``, which reads both fields and checks the revision (run
       bench_2_0)
   * - W14
     - Release 1.1 with an engine built to release 1.0. A thread whose load
       is named successor and then dropped still takes the record over at
       the hand-over, because its probes in the bank before it leave the
       successor as it is. The record then stays with the thread until its
       next probe in the bank, a reset or a BIST run, or until 63 held misses
       of other threads in the set make it lapse, and no miss in another set
       of the bank is recorded in that time.
     - low
     - The engine rule of release 1.1 forbids dropping a refused load
       (interface specification, section 2.4).
     - not tested
   * - W15
     - The top level's mutant check of release 1.1 passes its bars, but two
       of its control mutants in the new logic survive: the record's match
       gate held open in bank 1, which changes no value that the decision
       reads, and the record's count step inverted in bank 3. The
       starvation run's cases use banks 0 to 2, so no case makes a record
       in bank 3.
     - low
     - Found by the release runs, after the release's patch was fixed. In
       release 2.0 the starvation cases run in every bank. In release 2.0's
       top draw the record's hold strobe inverted in bank 3 is caught by the
       starvation run, and the tag output gate held open in bank 1, whose
       enable the record's match gate shares, still survives, because it
       changes power only.
     - runs release_3 and release_4 (top mutants), bench_2_0
   * - W16
     - Release 2.0. A fix that uses a spare flop needs a clock leaf net
       with a free sink near its group, and the library's fanout limit of 8
       can leave none there. The spare map names no such net.
     - low
     - A fix that finds no leaf with room takes its clock through the
       group's spare clock gate, whose clock input then loads one tree net
       (integration notes, section 11).
     - not tested
   * - W17
     - Release 2.0. The equivalence checker refuses a clock gate whose
       enable is tied, so the project's own proof of the placed bank leaves
       the 22 spare clock gates out of its copy of the netlist.
     - low
     - The spare gates have no loads, and the sign-off command's
       equivalence and RTL checks read every spare.
     - ``make equiv-bank``; sign-off of both levels
   * - W18
     - Release 2.0. The global routes end with no overflow, but with little
       room: at the bank's gap mouth three of eight spare layouts tried
       overflowed by 1 to 5 tracks, and at the top's corner mouth the
       tightest area is 122% of what detailed routing fills. A later
       netlist change can overflow again.
     - low
     - Both flows stop on any overflow before detailed routing, so such a
       change is seen at once.
     - runs spares_1, top_route_3 and top_route_4
   * - W19
     - Release 2.0. The top's clock insertion at the slow corner rose from
       release 1.0's 3.02 ns to 3.40 ns, and the tree's spread over the
       top's registers grows from 0.16 ns when the tree is built to 0.32 ns
       after routing. The clock tree stage left the first levels of the
       ``clk_core`` trunk smaller than in release 1.0 (cells of size 4 and
       8 at its levels 2 to 7, where release 1.0 has size 16). On a
       sampled path to a writeback buffer register the trunk reaches its
       sixth level 0.65 ns later than in release 1.0, the lower levels make
       up 0.19 ns, and the register is clocked 0.46 ns later.
     - low
     - Setup, hold and the clock levels across the hierarchy still meet,
       and the port budgets count from the registers' mean arrival. Sizing
       the trunk changes the base layers, so it waits for the next
       base-layer revision.
     - runs top_route_3, top_route_4 and release_6; clock level check
   * - W20
     - Release 2.0. The gate-level simulation with delays uses nominal SDF
       delays without derates, uncertainty or crosstalk, a violation does
       not make its flop unknown, and violations while a reset is low and
       at a synchroniser's first stage are counted apart. The simulator
       leaves out top port wires whose delay is under 0.5 ps (nine rows at
       each corner). A core reset clears the port outputs through the reset
       tree in up to 4.96 ns at the slow corner, a delay that no sign-off
       check times, so the bench judges the ports in reset from one
       ``clk_core`` period after the fall.
     - low
     - Static timing at sign-off covers the derates and uncertainty, and
       the simulation is a check of the annotated netlists' function. The
       reset delay is measured in every core reset of the runs and fails a
       run beyond one period.
     - runs gate_delays_1 and gate_delays_2
   * - W21
     - Release 2.0. The functional ECO flow of the bank updates the routed
       bank to a new synthesized netlist, which holds no spares, so the
       update would remove the spare cells. It was not run in release 2.0.
     - low
     - The next job is a metal-only fix, made with the spares themselves and
       without that update (integration notes, section 11).
     - not run
   * - W22
     - Release 2.1. The owner's resent store is sure to hit only within the
       63 cycles that begin with the first raise of its line's count, and
       loads and stores of other threads that hit the line, and misses
       refused in its set, now raise the count, where in releases 1.1 and
       2.0 only flushes of other threads did. An owner whose resend comes
       later can find the line replaced by a miss, fetch it again and be
       answered RETRY at that replay. If its resends keep coming later than
       the window while other threads keep the line and its set busy, this
       repeats without limit, as W3 did in release 1.0.
     - low
     - Engine rule 2 asks for the resend within a bounded time, and the
       window keeps release 1.1's length. A longer window needs a wider
       count in bits 31:29 of the tag word, which the forwarding registers
       do not hold, and that is more than this metal-only release changes.
     - not tested
   * - W23
     - Release 2.2. A capture loop that shifts fewer than 19 bits of the
       MBIST register writes the start bit at its Update-DR from a captured
       bit that is not start, such as the fail bit of bank 0's way 0 tag
       SRAM after three shifts. After a run that fails in that SRAM, such
       a loop requests a new run by itself.
     - low
     - Kept. The interface specification (section 5.2) gives the start bit
       as written by every Update-DR of the register, so test software
       shifts in the start value it means. Changing the register's update
       is more than this metal-only release changes.
     - ``mbist_capture_end`` checks the fail bits after each run (run
       bench_2_2)


Table 5a lists the weaknesses that the crossing change and its runs showed.
They are found by runs or by reasoning, and each is kept for the reason
given.

.. list-table:: Table 5a. Known weaknesses of the crossing change
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Reason for no fix
     - Covered by
   * - W4
     - With 50 dirty evictions in every thousand accesses the throughput
       model gives 3.516 accesses per cycle at Q = 3, below 3.6.
     - low
     - The target is stated for hits alone; only Q = 8 with 8 response
       entries reaches 3.6 with dirty evictions.
     - run crossing_model
   * - W5
     - The request queue of three entries read its head by a two-bit
       index; index 3 never occurs, but simulation gave x there and the
       netlist a value of its own, so the equivalence checker's paired
       claim stayed open.
     - closed
     - The queue now reads zeros past its last entry, and the checker
       proves the placed bank equal to its RTL.
     - ``make equiv-bank`` in CI (``tools/README.rst``, section 4)
   * - W6
     - A reset stage flop that starts released in simulation, with its
       clear already low, keeps its bank out of reset until the first clock
       edge, because an asynchronous clear that starts asserted gives no
       edge.
     - low
     - Silicon clears on the level. The testbench starts with
       ``test_mode`` high, so each stage's clear falls with the reset pin.
     - gate-level runs of top_signoff_3 from random states (22 of 22)
   * - W7
     - Of the bank's mutant draw, four survive: two BIST faults (data
       SRAM 0's BIST read enable stuck at 1, the collar's data SRAM enable
       stuck at 0) change no port of either level in any bench run, and two
       are not observable at the ports (run bank_signoff_3). The root gate
       held open, a survivor before, now fails the latency run's lone-miss
       timing (specification, section 4.4).
     - low
     - The sign-off bench may not reach inside the design, and healthy
       SRAMs give the same BIST result with either BIST fault. Neither
       changes what follows a BIST run either: the read-enable fault changes
       the SRAM's output only in March write cycles, after each compare has
       taken its read, and with the enable fault the data SRAMs keep their
       old words, which a fill rewrites before any read after the clearing.
       Both survive release 2.0's draw too, and a record of every output of
       the block and of the banks through all twelve runs is the same with
       either fault as without (run bench_2_0).
     - probe bench (mbist, bist_faults), run bench_2_0

==================================
6. Findings of the implementation
==================================

The implementation found the faults in Table 6 by running the design through
its flow. Each comes from a run record.

.. list-table:: Table 6. Findings of the implementation
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - I1
     - The bank's registered credit strobe crossed the L twice in one cycle,
       out to the corner's allocator and back through the crossbar, and
       missed setup by 2.14 ns.
     - high
     - The bank sends its issue decision unregistered and the corner
       registers it (specification, section 5.2).
     - top_place_1, top_place_5
   * - I2
     - A reset net that powers up asserted gave the gated registers no
       edge, and with their gates closed the banks never cleared in
       simulation from a zero start.
     - high
     - Every clock gate is held open while its reset is asserted
       (specification, section 8), but for the three gates of the register
       crossing, which release 2.2 keeps shut (section 12, P2).
     - every bench run; the reset check of ``checks/``
   * - I3
     - The fill channel stayed open while the banks cleared their tags.
       Closing it for the whole BIST sequence hung the drain, which waits
       for outstanding misses.
     - medium
     - ``mem_fill_ready`` also needs every bank ready and ``bist_en`` low
       (interface specification, section 3.2).
     - ``mbist``
   * - I4
     - The bank's root clock gate took the crossbar's late write ports as
       enables, and its clock pin sits about 1.44 ns ahead of the mean
       register clock, so setup missed by 0.935 ns in the routed bank.
     - high
     - The write ports leave the enable, since ``wake`` is high whenever
       the crossbar writes, which an assertion holds; the enable's other
       inputs are budgeted to 5.0 ns.
     - bank_signoff_1, bank_route_2
   * - I5
     - The corner region of about 900 x 945 um, with Metal2 to Metal5,
       carries about 8,300 vertical crossings at its top edge against about
       2,610 tracks: engine pins, port buffer payload, the granted-request
       multiplexers, the output buffers and the bank responses. Global
       routing of the top overflows by about 428,000 tracks.
     - high
     - Fixed by the placement change of section 7, with the corner's size
       and the crossbar's logic unchanged. The cause was the placement: the
       eight write multiplexers were flattened and spread over the corner,
       so each granted bit met them in eight places, and the four banks'
       writeback buffers crowded the band's east end and the notch.
     - top_place_7, band_study, top_place_9

   * - I6
     - The bank's abstract blocked every layer 0.63 um past its outline, over
       its own pins, and the top's router found no access to 2,104 of them.
       Cut back to the outline on every layer, it let the top's Metal2 and
       Metal5 wires pass the bank's edge shapes too close (nine DRC faults).
     - medium
     - Fixed: the bank keeps its own wiring a rule's distance inside its
       outline except at its pins, and its abstract blocks what is there.
       DRC is clean at both levels.
     - top_signoff_1, top_signoff_2, release_2
   * - I7
     - The crossbar's credit loop and write ports cross the L to bank 3 in
       one cycle through the allocator's two iterations, and miss setup by
       0.61 ns at sign-off, which reads the wires 0.67 ns slower than the
       flow's own extraction.
     - high
     - Fixed: the crossing change puts a register on each side of the L
       (section 8), and the corner's own paths into the crossbar output
       registers close with the bank clock trim and a sizing ECO round
       (setup +0.048 ns).
     - top_signoff_1, top_route_2, release_2
   * - I8
     - Flat timing shows hold misses of up to 0.126 ns from the core reset's
       synchronizer into bank 3's registers, and the banks' registers
       0.35 to 0.43 ns before the top's at the slow corner, which the
       bank's timing view hides.
     - medium
     - Fixed: each bank has a reset stage of its own, its timing views are
       written from each corner's extraction, and the bank clock pins are
       trimmed on sign-off parasitics. Flat timing and the clock levels pass
       at every corner.
     - top_signoff_1 (checks), release_2 (checks)

===================================
7. Review of the placement change
===================================

The top level's logic is placed by unit, not by region: the crossbar's
write multiplexers, allocator and response router keep their own level from
synthesis and are placed in a box across the corner's upper part and the
band's west end; the port buffers are placed freely; the BIST controller,
TAP, AHB registers and register bridge sit in a box at the band's west end;
each bank's miss and writeback buffers and event counters sit in the band
beside that bank's memory pins; the notch is closed to the router. The boxes
steer global placement alone. The change was reviewed as the plan was, from the
requirements, the plan and the change alone, with concrete cases worked
through it, and Table 7 keeps the result. The RTL is unchanged by it.

.. list-table:: Table 7. Findings of the placement review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - P1
     - The credit loop from bank 3's issue strobe through the credit count,
       the allocator and the write multiplexers back to bank 3's queue runs
       about 4.4 mm of wire and about 5.9 ns of logic in one cycle, 8.6 to
       9.2 ns by hand against 8.573 ns.
     - high
     - No change: the loop is timed at every stage. It met setup at
       placement with ideal clocks; the routed figures are in the top_route
       records, and a miss there is listed under the top's slack.
     - top_place_9; the top's sign-off slack
   * - P2
     - The control box (290 x 202 um) cannot hold 16 counters, the AHB
       registers, bridge, BIST and TAP, and bank 0's write wires cross it.
     - medium
     - Fixed: the counters moved to the queue boxes beside each bank's pins;
       the control box keeps 230 cells.
     - top_place_9 (counters)
   * - P3
     - The crossbar box overlapped bank 2 by 190 x 296 um.
     - low
     - Fixed: the box is two rectangles, one in the corner and one in the
       band.
     - top_place_9
   * - P4
     - Splitting the queues between the bank boxes and the notch reopens
       R3: a reload of a line could pass its writeback on the way to the
       pins.
     - none
     - Not a fault: the change moves cells only. The pending-writeback rule
       is the RTL's and is unchanged, and every path between the boxes is a
       timed single-cycle path.
     - the directed R3 test on the final netlist (gatesim)
   * - P5
     - The top's 44,200 placed cells contradict the plan's 16,000 and the
       specification's total of 76,000.
     - medium
     - The planned size was corrected to about 100,300 cells (specification,
       section 10.6), against which release 1.0 places about 107,100; no
       logic was added or removed for size.
     - runs/queue_depth, top_place_9, release_2
   * - P6
     - Nothing shows that the changed top closes: overflow remained, and
       neither the clock tree nor routing had been run.
     - high
     - The flow was taken through routing; the top_route records give the
       figures.
     - top_place_9, top_route records
   * - P7
     - Rows in the notch would let cells stand under its blockages, and
       blockages in the abstract would keep the memory controller out.
     - low
     - The core's outline leaves the notch without rows. The abstract is
       written without the notch's blockages.
     - the top's views stage
   * - P8
     - With the queues spread over five places, a writeback beat in transit
       could look like an empty queue to the BIST drain.
     - none
     - Not a fault: the drain condition is the RTL's registered status and
       is unchanged by placement.
     - the mbist run on the final netlist (gatesim)


===================================
8. Review of the crossing change
===================================

The write ports, the response pop and the registered outputs of the banks
crossed the L in a cycle that also held logic, and missed setup at both
levels (runs top_signoff_1 and bank_signoff_2). The change moved every
boundary register on these paths to the other side of the L: crossbar output
registers at the corner with a bypass into the bank's tag read, responses
leaving the bank from its data output registers into a landing buffer at the
corner, credits registered both ways, and a reset stage in each bank. The
plan's correction was reviewed first, from the requirements and the plan
alone (X1, X2). The changed specification was then reviewed from the
requirements and the specification alone, with cases worked edge by edge
through its tables and its budgets recomputed (X3 to X9). Table 8 keeps both
results.

.. list-table:: Table 8. Findings of the reviews of the crossing change
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - X1
     - One load to an idle bank 3. The port buffer opens bank 3's root gate
       for edge 2, but at edge 2 the request moves into the corner's
       crossbar output register, no port buffer holds a request for bank 3,
       and the gate is shut at edge 3, where the bank must capture it. The
       request and its credit are lost.
     - high
     - Fixed: ``wake`` also covers both slots of the bank's crossbar output
       register, and the credits that the bank is owed keep its gate open.
     - ``latency`` (a lone load from every port to every bank after 200
       idle cycles, each answered in 9 cycles), ``quarter_load``
   * - X2
     - In shift mode the bank's reset stage is a scan flop, and the first 0
       shifted through it resets every flop of the bank, chains included.
     - high
     - Fixed: with ``test_mode`` high a multiplexer after the stage takes the
       bank's reset from the top's bypassed reset.
     - xprop (the stage forced to 0, X and 1 with ``test_mode`` high: no
       bank reset, no unknown output); scan shift through every chain of the
       final netlists
   * - X3
     - An idle bank with one miss outstanding. Its miss credit is home and
       ``wake`` is low, so nothing opens the root gate when the fill beat
       arrives long after, and the beat is lost. A drain raised for BIST on
       an idle bank is lost the same way. The specification stated the gate
       rule twice, in two forms.
     - medium
     - Fixed: ``fill_valid`` and ``drain`` are captured in flops on the
       ungated bank clock, which open the root gate, and ``fill_ready``
       rises in the cycle after ``fill_valid`` is seen. The rule is stated
       once (specification, section 5.3).
     - ``latency`` (a lone miss to each idle bank, its fill 80 to 100
       cycles late; it fails with the capture taken out of the gate's
       enable), ``mbist`` (BIST started on an idle cache)
   * - X4
     - The reset stage sits on the ungated clock, about 1.0 ns ahead of the
       bank's gated registers, so its release can reach some registers
       before their edge and others after it.
     - low
     - No change: the stage's fan-out is held by the removal and recovery
       checks of the bank's sign-off at the fast and slow corners, which
       time the stage's early clock.
     - the bank's sign-off slack (removal and recovery), ``resets``
   * - X5
     - With the block idle, the landing buffers' free entries at the write
       pointer are clocked in every cycle, about 600 flops, which the
       power section left out.
     - low
     - No change to the design: a landing buffer takes one response a
       cycle, so only the free entry at its write pointer is clocked, 75
       flops a bank and about 300 in all. The cost is stated in the power
       section of the specification and is inside the measured idle
       figure.
     - idle power of the routed design (power-shares)
   * - X6
     - The "other registered outputs" row of the port budget table took the
       bank's clock-to-output as 2.10 ns on the top side and 1.02 ns on the
       bank side, so its left-over read 2.59 ns for 1.51.
     - low
     - Fixed in the table: 2.10 ns on both sides, 1.51 ns left over, and the
       output budget of 6.0 ns leaves the bank 0.21 ns of margin.
     - the bank's sign-off output setup
   * - X7
     - The model section said that no depth reached 3.6 with dirty
       evictions, where Q = 8 with 8 response entries gives 3.622.
     - low
     - Fixed in the text.
     - run crossing_model
   * - X8
     - The specification called the crossings "at most a two-way select"
       and ``wake`` a register output, where the response passes the
       hit-way, replay and FIFO selects and ``wake`` is an OR of 26 corner
       registers.
     - low
     - Fixed in the text. Both paths are held to their budgets in Table 15
       of the specification.
     - the sign-off slack of both levels
   * - X9
     - Figures for 7 response entries and for a landing buffer of 4 at
       Q = 3 were cited without a row in the model's table.
     - low
     - Fixed: both rows added.
     - run crossing_model

===========================
9. Review of release 1.1
===========================

Release 1.1 adds the miss record and the refused-flush count to the bank
(specification, sections 3.8 and 3.11). Its specification was reviewed from
the requirements and the changed specification alone, with cases worked cycle
by cycle in ordinary traffic, at the limits and across resets and mode
changes, and the review stopped after the findings of Table 9. The record's
successor, the fix of F1, was specified after the review and was reviewed on
its own, as Table 9a shows.

.. list-table:: Table 9. Findings of the review of release 1.1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - Set 5 of bank 0, every thread on one port. Threads T1, T2, T3 and so
       on take the miss record in turn. Each allocates the way kept for it,
       which frees the record, and the next finds no usable victim one
       decision later and makes a new record. After each fill B's resend
       decides first and is held, once for each record, so no record reaches
       63 holds and B is never refused for want of a victim or a credit. B
       is refused without end, where release 1.0 lets it allocate at its
       first miss.
     - medium
     - Fixed: the record names the first thread that it holds as its
       successor. When the recorded thread releases the record, or at its
       63rd held miss, the record passes to the successor with a count of
       zero (specification, section 3.11). In the case above B is named at
       its first hold, takes the record over when T1 allocates and allocates
       at its next resend. A thread held while a successor is named keeps no
       bound until it is named (W8).
     - ``record_successive`` of ``+test=starvation`` in every bank (run
       bench_2_0), protocol and pipeline models of release 1.1 (run
       protocol_model_1_1)
   * - F2
     - No model or test checked the changed protocol. The models held the
       rules of release 1.0, and no bench run held a case of the record or
       the count. F1 is a counterexample at the smallest size, one set, two
       ways and four threads. The message model's reservation property holds
       in release 1.1 only while the count is below its limit.
     - medium
     - Models of release 1.1 with the record and the refused-flush count,
       and directed bench cases of W1 and W3 in which the refused thread
       resends at every RETRY.
     - protocol and pipeline models of release 1.1 (run protocol_model_1_1),
       ``starve_miss``, ``starve_flush``
   * - F3
     - An engine built to release 1.0 drops a refused load, as that release
       allows, after its thread T has taken the record for set 5. T's next
       load in set 9 of the bank finds no usable victim. Whether that probe
       only frees the record or also makes one for set 9 was not stated, and
       another thread's miss in set 9 one decision later is held under one
       reading and allocates under the other. Table 1a did not name the
       engine rule that release 1.1 extends to loads.
     - low
     - Fixed in the text. Table 1a and section 1 of the specification name
       the rule for loads. The probe releases the record at its decision and
       makes no new one, because its registered match found the record
       valid. The interface specification says what an engine built to
       release 1.0 gets.
     - specification, sections 1 and 3.11, interface specification, sections
       2.4 and 7
   * - F4
     - Nothing at the registers or the TAP tells the releases apart. B's
       flush of a CLEAN line reserved for A, with no writeback outstanding,
       is answered OK in release 1.0 and RETRY in release 1.1, while the ID
       register and the IDCODE read the same in both.
     - low
     - No change to the design. Release 1.1 changes the bank alone, and the
       top level, which holds both values, is left as released. The commit
       and the checksums in the hand-off manifest tell the releases apart,
       and the documents now say so. The weakness stands as W13.
     - specification, section 1, interface specification, section 4.2
   * - F5
     - A's store miss allocates L, and a BIST start arrives before the fill.
       The drain waits for the fill, and A is answered RETRY at replay with
       L reserved. The March test and the clearing remove L, so A's resend
       misses and is refused at replay again, where the interface
       specification said that it hits. A thread refused during the drain
       was also said to find every set INVALID after the run, which fails
       when other threads allocate in its set first.
     - low
     - Fixed in the text. Engine rule 2 and the bound of a refused store
       name a BIST run or a core reset that clears the arrays, and the claim
       of INVALID sets is dropped.
     - interface specification, sections 2.4 and 7, specification, sections
       3.8 and 3.11, ``mbist``
   * - F6
     - C's load misses on L and B's store to L meets the TRANSIENT line. After
       the fill G flushes L and E misses on it again before B's resend,
       which meets TRANSIENT once more. Neither the record nor the count
       covers a store or flush that meets a TRANSIENT line, in either
       release, and the list of refusals without a bound left it out. The
       outcome table also said that a miss to a full set is refused until a
       fill arrives, which is wrong when the fill's chain head is a store,
       because that fill leaves its way reserved.
     - low
     - No change to the design, for the reason given in W12. The refusal is
       listed as a known weakness of both releases, and the miss is now
       refused until a fill leaves a way CLEAN and not reserved, an owner's
       store hits or a flush invalidates a way.
     - interface specification, sections 2.4 and 7, specification, section
       3.11
   * - F7
     - Release 1.1 made the rows of Table 6 strictly ordered, with the flush
       miss ahead of a store or flush that meets TRANSIENT, and did not
       define a miss. A's load misses on L, and B's flush of L one decision
       later matches only the TRANSIENT way. Taken as a flush miss, it is
       answered OK with no writeback outstanding, and the fill then leaves a
       copy of L after that OK.
     - low
     - Fixed in the text. Section 3.4 defines a hit, a probe that meets
       TRANSIENT and a miss, and a flush miss is one for which no CLEAN or
       DIRTY way and no TRANSIENT way holds the tag. A flush of a TRANSIENT
       line therefore takes the row of a store or flush that meets TRANSIENT
       and is answered RETRY.
     - specification, section 3.4, interface specification, sections 2.2
       and 7

These cases held. A probe that decides one cycle after the record is made,
freed or lapses sees the change, and held misses at consecutive decisions
read a count that already holds the one before. While the record is valid
the usable way stays usable, because only the recorded thread may allocate in
the set. The windows of 63 held misses and 63 refused flushes hold against
the shortest resend loop of 9 edges. Refused flushes at three consecutive
decisions, and an owner's store next to another thread's flush, see each
other's entries through the forwarding registers. Fills and replays, the
dirty bubble and the writeback slots, the drain, the clearing, a core reset in
mid-traffic and scan leave the record and the counts consistent, no deadlock
was found with both ways of a set reserved or TRANSIENT or with records in
several banks, and no port or handshake changes. The review also found the
specification silent on the forwarding register that wins when both hold one
set and way, on the clock gates and scan of the record's flops, and on the
terms that release 1.1 adds to the tag loop. These are now stated
(specification, sections 3.11 and 4.2).

A second review, given only the requirements and the specification as changed
for the successor, worked cases through the successor cycle by cycle. Table
9a lists its findings.

.. list-table:: Table 9a. Findings of the review of the successor
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - S1
     - Set 5 of bank 0, five threads on one port. In each round an owner's
       store hit makes a way usable, another thread's miss is held and named
       one decision before the recorded thread allocates and hands the
       record over, and C's load miss decides one decision after that. C
       finds no usable victim, so it is neither held nor named, and the
       record, handed over in every round, is never free for C to take. C is
       refused without end, where the record as first specified for release
       1.1 was freed at the allocation and C took it.
     - medium
     - Fixed. The first miss of another thread in the recorded set that
       does not allocate, held or refused for want of a usable victim, a
       miss credit or a writeback slot, names its thread as the successor
       while the successor is empty. Only held misses are counted. In the
       case C is named at its first refusal after a hand-over and takes the
       record at the next one (specification, section 3.11). The residual
       cases stand as W8 and W9.
     - ``record_refused_successor`` and ``record_successive`` of
       ``+test=starvation`` in every bank (run bench_2_0), protocol and
       pipeline models of release 1.1 (run protocol_model_1_1)
   * - S2
     - An engine built to release 1.0 drops B's held load after B has been
       named successor of A's record for set 5. B's next probe in the bank,
       a hit in set 9, leaves the successor as it is. A allocates, the
       record passes to B, and B sends nothing more to the bank. Another
       thread's miss in set 9 that finds no usable victim is not recorded
       until B probes the bank again, where the record as first specified
       for release 1.1 was freed at A's allocation.
     - low
     - No change to the design. The engine rule of release 1.1 forbids
       dropping a refused load (interface specification, section 2.4). The
       weakness stands as W14, and the interface specification says what an
       engine built to release 1.0 gets.
     - not tested

These cases held. A probe that decides one cycle after a hand-over is matched
against the new recorded thread, and a third thread's miss there is held and
named. A naming at one decision and a hand-over at the next pass the named
thread on. The successor is never the recorded thread, a lapse always hands
the record over, and a hand-over never falls on the decision of a make, a
naming, a clearing or a hold other than the lapsing one. Fills and replays,
the dirty bubble, the drain, the clearing, a core reset and the record's clock
gate leave the record and its successor consistent, and no deadlock was found.
The review also found the specification silent on which three matches are
registered, on the successor's valid bit being read from its register, and on
a core reset emptying the successor, and it found the note below Table 6 of
the specification ambiguous about the thread that the record names. These are
now stated (specification, sections 3.4 and 3.11).

==================================
10. Review of the release 2.0 plan
==================================

The plan of release 2.0 (release 1.1's change in the sources, the revision
wrapper, the spare cells and the floorplan fixes) was reviewed once before
the layout, by a reviewer who got only the requirements and that plan. The
reviewer worked cases through it for an ordinary build, at the limits of
utilization, congestion, hold and IR, and across scan shift, memory BIST and
a later metal-only fix, and ran small trial netlists of its own through the
synthesis and layout tools. No global route, IR analysis or full-size timing
was run for the review. Table 10 lists the findings with the fix or the
reason for none, and the check or run that covers each.

.. list-table:: Table 10. Findings of the release 2.0 review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The plan keeps both tie cells of each revision bit but gives no
       means. In a trial, synthesis removed the unused tie-low cell, a
       dead-logic step of the layout tool removed it again, and tie fanout
       repair replaced the used tie-high cell with a new one beside its
       load, so a metal-only change of the revision had no cell to move to.
     - high
     - Fixed. All eight cells carry a keep attribute in the RTL, are placed
       side by side in one row of the control box before global placement,
       fixed, and dont_touch with their nets (specification, section 7.4).
       The flow runs no dead-logic or tie fanout step.
     - the revision check on the routed top (eight fixed cells in one row,
       each bit wired to one of its pair, the wired value equal to the
       RTL's), with its case of bit 0 rewired, which fails; the bench's ahb
       run reads revision 2 from the ID register and the IDCODE
   * - V2
     - dont_touch does not fix a place, so spares inserted as the plan said
       move at each later legalization, and the spare map would not match
       the layout.
     - medium
     - Fixed. Spares and ties are legalized once at insertion and then
       fixed. The map is written from the final database.
     - spare check of both levels' final databases (places against the
       inserted list), with four bad cases
   * - V3
     - Spares inserted after global placement are not seen by the checks in
       CI, and push functional cells aside in the corner and the tag logic.
     - medium
     - Partly fixed. The bank inserts them inside its placement stage, so
       CI's floorplan check and early sign-off of the placed bank see them,
       and utilization is measured with them (52.1% placed). The top's
       placement is not in CI. Legalization moved no spare more than 35.8 um
       at insertion (run spares_1).
     - floorplan check of the placed bank in CI; runs spares_1 and
       top_route_3
   * - V4
     - Nothing in the plan removes the overflow of release 1.0's top, and
       the plan adds spare groups to the crossbar corner.
     - medium
     - Fixed at the cause: bank 2 stands two gcells further east, the rails'
       vias to the TopMetal1 straps take one cut column, and both global
       routes stop on any overflow (specification, section 9.5).
     - runs top_route_3 and spares_1 (no overflow at either level)
   * - V5
     - The plan gives about 100 spare flops at the top, where its own rule
       gives 128.
     - low
     - Figures corrected. The top has 80 groups, so 160 spare flops, and the
       gating share is reported with and without them; both must meet 90%.
     - gating check of both levels (with and without spare flops)
   * - V6
     - The plan's reason for leaving spare flops free of dont_touch does
       not hold in a trial, and a dead-logic step removed a free spare flop
       and clock gate.
     - low
     - No change. The spare flops stay free of dont_touch as the layout
       tool's notes advise, the spare clock gates are dont_touch, and no
       stage of the flow removes dead logic. The spare check holds every
       spare, flops included, unchanged at the final stage.
     - spare check of both levels (case of a resized spare)
   * - V7
     - A spare flop used by a fix needs a clock leaf with a free sink, and
       the fanout limit of 8 may leave none near a group.
     - low
     - Not fixed. A fix that finds no leaf with room can take its clock from
       the group's spare clock gate, whose input then loads one tree net.
       The spare map lists no free leaf (weakness W16).
     - not tested
   * - V8
     - Groups have tie-low cells only, so a constant 1 costs a spare
       inverter.
     - low
     - No change. Every flop of the design has a reset, and an inverter on a
       tie-low net gives the 1 where a fix needs one.
     - not tested
   * - V9
     - Spare flops' clock pins are unclocked register pins, which timing
       checks may report.
     - low
     - Fixed. The bank's placement check accepts unclocked pins only when
       they are exactly the spare flops' clocks, and the sign-off command's
       timing and electrical checks pass with them.
     - floorplan check; sign-off of both levels
   * - V10
     - Fixed spare groups in the tag area could take the sites that hold
       repair needs at the SRAM inputs.
     - low
     - Spare groups stay out of the placement blockages. Hold repair still
       met every SRAM input.
     - sign-off hold at the fast corner in every mode
   * - V11
     - The plan does not share the IR limit between the levels.
     - low
     - The share stands in the specification (section 10.5): 1.0% at the
       top and 0.6% in the bank at full-load power, which is the 2% at 1.25
       times full load.
     - IR of both levels (the project's IR share check)
   * - V12
     - Release 1.1's patch and sign-off configurations left in the tree
       would be applied to sources that already hold the change.
     - low
     - Fixed. They left the tree, since commit 0ba0214 builds release 1.1.
     - make signoff from a clean checkout (run release_5)


==================================
11. Review of the release 2.1 plan
==================================

The plan of release 2.1 (the raise of the reservation count by every probe
that writes a reserved line's entry, revision 3, and the fix in metal with
release 2.0's spare cells) was reviewed once, by a reviewer who got only the
requirements and that plan. The reviewer looked for faults in ordinary
operation, at the limits and across the modes (functional, scan shift and
memory BIST). Table 11 lists the findings with the fix or the reason for
none, and the check or run that covers each.

.. list-table:: Table 11. Findings of the release 2.1 review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The raise logic takes about 30 spare gates in four groups 80 to
       200 um from the written entry's drivers, which are weak cells, and
       adds five gate levels and two to four such hops to paths that had
       1.43 to 2.15 ns of slack at the slow corner. A change in metal
       cannot size a cell.
     - high
     - Confirmed. Three layouts of the patch were routed and timed (run
       metal_eco_1): the written entry's bits miss setup at the slow
       corner by 1.28 ns at best. The miss stays open with that figure
       (signoff/pending). Taking the count's carries from the forwarding
       multiplexer's outputs, which are early, is the next attempt and
       needs a proof of those nets' functions.
     - runs metal_eco_1 and release_7
   * - S2
     - With both ways reserved, refused misses raise the LRU way's count,
       which can be a live reservation made after an abandoned one, so a
       live owner that resends later than its window loses its line.
     - medium
     - Kept. The owner's window of 63 cycles holds for every reservation,
       and an owner that resends within it hits (weakness W22).
     - ``abandon_both_ways`` and ``abandon_owner`` of
       ``+test=starvation`` (run bench_2_1)
   * - S3
     - Loads and stores of other threads now raise the count, so the
       number of flushes that a reservation refuses depends on the
       traffic between them, where releases 1.1 and 2.0 refuse exactly 63.
     - medium
     - Fixed in the documents. The specification (section 3.8) and the
       interface specification (section 7) give the release 2.1 rule
       and its bounds, and the bench checks bounds, not a fixed count.
     - ``flush_consecutive``, ``flush_limit`` and the ``abandon_*`` cases
       of ``+test=starvation`` (run bench_2_1)
   * - S4
     - The plan changes the RTL in place, so a build of the RTL no longer
       gives release 2.0's base layers.
     - medium
     - By design. The sources hold release 2.1, and the base is release
       2.0's layouts as the flow of commit f72fccb builds them from that
       commit, held to run release_6's checksums. The sign-off
       configurations keep the base layers, pins, pin order, outline and
       ports against that base, and equiv and rtl prove the final
       netlists against release 2.1's RTL.
     - make signoff (run release_7)
   * - S5
     - Scan patterns made for release 2.0 expect release 2.0's capture
       values at the forwarding register's count bits.
     - low
     - Kept. The project hands over no capture patterns; its scan check is
       the shift of every chain, which the change does not touch.
     - scan shift of both levels (run release_7)
   * - S6
     - The plan names two different strobes for the refused flush's
       exception. With the exception taken as every flush, a flush that
       rewrites a reserved line as it stands writes back an older count,
       and a search of write sequences shows that raises can then be lost
       without end.
     - low
     - Fixed. Only a flush written through the write path, the refused
       flush, is left out (the ``f1_we`` input). Every other probe that
       writes the entry back raises the count.
     - exhaustive search of write sequences (specification, section
       3.8); the patch's gates against the rule (run metal_eco_1)

===================================
12. Faults found in release 2.1
===================================

Table 12 lists faults of release 2.1's top level that simulation at the
block's ports showed with legal input, and one constraint that timed too
little. Release 2.2 mends each at its cause, in metal (run metal_eco_2), and
each RTL fault has a bench case that fails on release 2.1's RTL and passes
on release 2.2's (run bench_2_2).

.. list-table:: Table 12. Faults of release 2.1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A BIST start from an idle cache. The ports close a few cycles after
       the start reaches the core, but STATUS reads 0x00000003 through the
       whole drain, so bit 0 (core ready) says that the ports accept
       requests when they do not.
     - medium
     - Fixed. STATUS bit 0 takes the ports' own accept term, all banks
       ready and no BIST run.
     - ``status_ready_bist`` in ``+test=mbist``
   * - P2
     - A counter read whose handshake meets the start of a core reset after
       the core has acknowledged it. The reset reloads the read snapshot,
       which has no reset and sits behind a gate that opens in reset, and
       the AHB side still takes it: the read ends OKAY with the cleared
       value, or with bits sampled while they change. Under ``hresetn`` the
       request payload and mask reload from the bus alike, and the core can
       serve a read as an ERROR_CLEAR write of all ones.
     - high
     - Fixed. The three gates of the register crossing stay shut in reset
       (specification, sections 6.3 and 8), so each register holds what
       its domain sent before the reset.
     - ``core_reset_read`` and ``ahb_reset_read`` in ``+test=resets``
   * - P3
     - A Capture-DR of the MBIST register at the edge where a run ends reads
       busy 0 and done 0, because busy was taken from its synchroniser and
       done one flop later. Two synchronisers can also resolve a cycle
       apart, so a tester that polls until busy falls and then requires
       done rejects a good die.
     - medium
     - Fixed. The TAP copies both synchronised bits once more, and its view
       takes the pair only when neither copy differs (specification,
       section 6.2).
     - ``mbist_capture_end`` in ``+test=mbist``
   * - P4
     - The BIST select register was held at 0 in ``func`` and at 1 in
       ``mbist`` by case analysis, with the reason that test controls are
       static. It rises and falls in every BIST run, which starts from
       functional operation, so no mode timed its paths into the four
       banks.
     - medium
     - Fixed. ``func`` times the register, and its bank pins meet setup by
       2.93 ns and hold by 0.65 ns (run metal_eco_2).
     - sign-off timing of ``func`` (run release_8)
