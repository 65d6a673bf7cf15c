..
   ===========================================================================
   interface.rst : ports, registers and outcomes of the data cache
   ===========================================================================

################################################
Vestryn-DC Data Cache: Interface Specification
################################################

The block ``dcache`` connects eight packet engines to a memory controller
through four cache banks. The engines and the memory controller run on
``clk_core``. The AHB-Lite registers run on ``hclk`` and the test access port
on ``tck``. This document gives what is seen at the ports and registers of
``dcache`` and of its bank partition ``dcache_bank``. The internal design is
described in the specification, which describes release 2.2, a metal-only
revision of release 2.0. Releases 1.1 to 2.2 keep every port and register of
release 1.0 with its values, but for the revision field of releases 2.0 to
2.2 (section 4.2). The outcomes that differ from release 1.0 are marked
"release 1.1", and they hold in releases 2.0 to 2.2 too, except where an
outcome marked "release 2.1" replaces them. Release 2.0 behaves at the ports
as release 1.1 does. Release 2.1 differs where a reserved line's entry is
written by probes other than its owner's store (specification, section 3.8),
and its outcomes hold in release 2.2. Release 2.2 corrects STATUS bit 0
during a BIST run, the register accesses that meet a reset and the TAP's
capture of busy and done, to the rules below.

===========
1. Ports
===========

All outputs of ``dcache`` are driven from flops, and the ``*_ready`` outputs
are functions of registers only. There is no combinational path from an input
to an output. All ports are scalars or packed vectors. Engine ports are flat,
with N from 0 to 7 (``eng0_req_valid`` to ``eng7_rsp_status``).

1.1 Clocks and resets
---------------------

Table 1 lists the clock and reset inputs.

.. table:: Table 1. Clock and reset ports

   ==============  =====  ====================================================
   Port            Dir    Description
   ==============  =====  ====================================================
   ``clk_core``    in     core clock, 116.64 MHz
   ``hclk``        in     AHB-Lite clock, 77.76 MHz, asynchronous to the core
   ``tck``         in     test clock, 25 MHz
   ``rst_core_n``  in     core reset, active low, asynchronous assertion
   ``hresetn``     in     AHB-Lite reset, active low, released in step with ``hclk``
   ``trst_n``      in     TAP reset, active low, asynchronous
   ==============  =====  ====================================================

1.2 Engine ports
----------------

Each engine port carries a 108-bit request and returns a 72-bit response, as
Table 2 shows. All signals are timed on ``clk_core``.

.. table:: Table 2. Engine port N

   =====================  =====  ======  ===============================================
   Port                   Dir    Width   Description
   =====================  =====  ======  ===============================================
   ``engN_req_valid``     in     1       request valid
   ``engN_req_ready``     out    1       request accepted at this edge if valid
   ``engN_req_addr``      in     28      byte address
   ``engN_req_wdata``     in     64      store data, byte i in bits 8i+7 to 8i
   ``engN_req_mask``      in     8       store byte mask, bit i enables byte i
   ``engN_req_thread``    in     6       thread number
   ``engN_req_op``        in     2       opcode (Table 7)
   ``engN_rsp_valid``     out    1       response valid
   ``engN_rsp_ready``     in     1       response accepted at this edge if valid
   ``engN_rsp_rdata``     out    64      load data, the aligned doubleword
   ``engN_rsp_thread``    out    6       thread number of the request
   ``engN_rsp_status``    out    2       status (Table 8)
   =====================  =====  ======  ===============================================

1.3 Memory interface
--------------------

The memory interface has three valid/ready channels on ``clk_core``, listed in
Table 3. Addresses are line addresses, ``addr[27:4]`` of the request, which is
{tag, set, bank}.

.. table:: Table 3. Memory interface

   ======================  =====  ======  ==========================================
   Port                    Dir    Width   Description
   ======================  =====  ======  ==========================================
   ``mem_req_valid``       out    1       line read request
   ``mem_req_ready``       in     1       read accepted
   ``mem_req_addr``        out    24      line address
   ``mem_fill_valid``      in     1       fill beat valid
   ``mem_fill_ready``      out    1       fill beat accepted
   ``mem_fill_addr``       in     24      line address, the same on both beats
   ``mem_fill_data``       in     64      word 0 on the first beat, word 1 on the second
   ``mem_fill_last``       in     1       second beat of the line
   ``mem_wb_valid``        out    1       writeback beat valid
   ``mem_wb_ready``        in     1       writeback beat accepted
   ``mem_wb_addr``         out    24      line address, the same on both beats
   ``mem_wb_data``         out    64      word 0 on the first beat, word 1 on the second
   ``mem_wb_last``         out    1       second beat of the line
   ======================  =====  ======  ==========================================

1.4 AHB-Lite
------------

The register slave follows AHB-Lite on ``hclk``. Table 4 lists its ports.

.. table:: Table 4. AHB-Lite ports

   ===============  =====  ======  =============================================
   Port             Dir    Width   Description
   ===============  =====  ======  =============================================
   ``hsel``         in     1       slave select
   ``haddr``        in     12      byte address
   ``htrans``       in     2       transfer type
   ``hwrite``       in     1       write
   ``hsize``        in     3       transfer size
   ``hready``       in     1       previous transfer complete on the bus
   ``hwdata``       in     32      write data
   ``hrdata``       out    32      read data
   ``hreadyout``    out    1       this slave's transfer complete
   ``hresp``        out    1       0 OKAY, 1 ERROR
   ===============  =====  ======  =============================================

1.5 Test
--------

Table 5 lists the test ports. ``test_mode`` is static. It is 1 during scan
test and 0 in functional operation and memory BIST.

.. table:: Table 5. Test ports

   ===============  =====  ======  ==============================================
   Port             Dir    Width   Description
   ===============  =====  ======  ==============================================
   ``test_mode``    in     1       scan test, bypasses the core reset synchroniser
   ``scan_en``      in     1       scan shift, also opens all clock gates
   ``scan_in``      in     12      chain inputs
   ``scan_out``     out    12      chain outputs
   ``tms``          in     1       TAP mode select
   ``tdi``          in     1       TAP data in
   ``tdo``          out    1       TAP data out
   ===============  =====  ======  ==============================================

Chains 0 to 7 belong to the banks, bank b having chains 2b and 2b+1. Chains 8
to 10 hold the top level's ``clk_core`` flops and chain 11 its ``hclk`` flops.
The TAP's flops are not on any chain. In scan shift all clocks run at 40 ns.

1.6 Port timing
---------------

The budgets of Table 6 are the delays outside the block, at the slow corner.
All ports are driven by an ``sg13g2_buf_4`` and loaded with 15 fF.

.. table:: Table 6. External delays at the ports

   ==========================  ============  ==============  ================
   Ports                       Clock         Input delay     Output delay
   ==========================  ============  ==============  ================
   engine ports                ``clk_core``  3.9 ns          3.9 ns
   memory interface            ``clk_core``  3.4 ns          3.4 ns
   AHB-Lite                    ``hclk``      6.4 ns          6.4 ns
   ``tms``, ``tdi``, ``tdo``   ``tck``       40% of period   40% of period
   scan ports (shift mode)     each clock    40% of period   40% of period
   ==========================  ============  ==============  ================

===============
2. Engine ports
===============

2.1 Handshakes
--------------

A request is taken at a rising edge of ``clk_core`` at which ``req_valid`` and
``req_ready`` are both high. The cache samples the request fields only at that
edge. ``req_ready`` does not depend on ``req_valid``. It is low while the core
is in reset, while the banks clear their arrays, and from the start of a BIST
run until the banks have cleared after it. An engine may lower ``req_valid``,
or change the request, before the request is taken.

A response is offered with ``rsp_valid`` high and is held, with its fields
unchanged, until an edge at which ``rsp_ready`` is high. ``rsp_valid`` does not
depend on ``rsp_ready``. Every request taken gets exactly one response, on the
port that sent it and with its thread number.

An uncontended load hit raises ``rsp_valid`` 8 cycles after the edge at which
the request was taken, so the response can be taken 9 cycles after the
request.

2.2 Opcodes and status
----------------------

Table 7 gives the opcodes.

.. table:: Table 7. Opcodes

   ====  =========  ===================================================================
   op    Name       Function
   ====  =========  ===================================================================
   0     load       returns the doubleword at ``addr[27:3]``
   1     store      writes the bytes of ``wdata`` that ``mask`` selects
   2     flush      writes the line at ``addr[27:4]`` back if dirty, then invalidates it
   3     reserved   answered ERROR, nothing changed
   ====  =========  ===================================================================

Loads and flushes ignore ``mask`` and ``wdata``. A store with an all-zero mask
writes no byte, but it still marks a line it hits as dirty. Table 8 gives the
status codes.

.. table:: Table 8. Status codes

   ======  ======  =============================================================
   Code    Name    Meaning
   ======  ======  =============================================================
   0       OK      load data valid, or store written, or flush complete
   1       RETRY   the request has not completed and must be sent again
   2       ERROR   reserved opcode
   3       unused  never returned
   ======  ======  =============================================================

``rsp_rdata`` holds data only for a load answered OK. For other responses its
value is not specified. A request is answered RETRY in these cases:

- The thread already waits on a miss in the bank.
- A store or flush meets a line that waits for its fill.
- A store miss is answered at the replay of its fill, with the line reserved
  for the thread.
- A load or store miss finds both ways of its set waiting for fills or
  reserved, no miss slot, or a dirty victim and no free writeback slot.
- A load or store miss would allocate in a set that the bank's miss record
  keeps for another thread (release 1.1).
- A flush hits a line reserved for another thread whose count is below 63
  (release 1.1). The count is that of refused flushes, and in release 2.1
  also of the other probes that wrote the line's entry (section 2.4).
- A flush hits a dirty line, or finds a writeback of its bank outstanding.

The specification, section 3.4, gives the order in which the bank checks
these cases. A flush of a line that waits for its fill meets that line and is
answered RETRY. It is never taken as a flush that finds no line, because a way
that waits for a fill holds the line's tag. A load or store answered RETRY has
changed no data. A store answered RETRY at replay leaves its line fetched and
reserved for the thread. In release 1.1 a miss answered RETRY can also make
the bank's miss record for its thread and set. A miss of another thread in the
record's set, whether the record holds it or it is refused anyway, can name
its thread as the record's successor (specification, section 3.11). A flush
refused by another thread's reservation has changed nothing but the line's
count. Any other flush answered RETRY may already have invalidated its line
and started its writeback, and the same flush sent again is answered OK once
memory has the data. In release 2.1 a request answered RETRY or ERROR can
also have raised the count of a reserved line of its set, or ended that
reservation, which changes no data.

2.3 Ordering and data
---------------------

Requests of one port to one bank are probed in the order in which they were
taken. Requests of different ports, or to different banks, are probed in an
order that the cache chooses. Responses return in any order, on one port too.
A hit is answered before an earlier load of the same port that waits on a
miss.

Each load, and each store answered OK, takes effect at one instant, its
probe, between the edge at which it was taken and the edge at which its
response was offered. Requests of one port to one bank take effect in the
order taken. A load returns, for each byte, the value of the store to that byte
that took effect last before the load, or memory's value where no store did.
A load therefore sees every store answered OK before the load was taken, unless
a later store to the same byte has overwritten it. A load whose interval
overlaps a store's can see the value before or after that store. Stores
answered RETRY never change data. When a flush is answered OK, memory has
accepted the line's data as of the flush's probe.

2.4 Engine obligations
----------------------

The cache relies on these rules of the engines:

1. A thread has at most one request outstanding over all ports, from the edge
   at which the request is taken to the edge at which its response is taken.
2. A thread whose load or store was answered RETRY sends that request again,
   unchanged, as its next request and within a bounded time. A line fetched
   for a store stays reserved for the thread until the store hits, until
   flushes of other threads or, in release 2.1, other probes of the line end
   the reservation as stated below, or until a BIST run or a core reset
   clears the arrays.
3. ``rsp_ready`` does not depend on ``req_ready`` or ``req_valid``.
4. Each response is taken within a bounded time.
5. The engines are reset with ``rst_core_n``. A request taken before a core
   reset gets no response.

Rules 3 and 4 avoid a deadlock. When a port does not take its responses, its
banks stop issuing and, in turn, all ports stop accepting requests.

Release 1.0 relies on rule 2 for stores only. Release 1.1 relies on it for
loads too, because the bounds below hold only for a thread that keeps to it.
An engine built to release 1.0 may drop a refused load. If its thread holds
the bank's miss record, the record stays with it until the thread's next probe
in the bank, until 63 misses of other threads in the set have been held, or
until a reset or a BIST run, and no new record is made in the bank in that
time. A thread whose dropped load was named the record's successor takes the
record over at the hand-over, even when it has probed the bank since, and the
record then stays with it in the same way. This is a known weakness (below).

Each bound is a count of 63 refusals of other threads' requests, or in
release 2.1, for a reservation, of 63 raises of its count. A bank decides at
most one probe per cycle, so these refusals or raises take at least 63
cycles from the first of them, and a thread whose request reaches the bank's
decision again within that time is not refused on their account.

- A thread whose miss finds both ways of its set waiting for fills or
  reserved, while the bank's miss record is free, takes the record (release
  1.1). Once a way of the set can be replaced, the thread's miss allocates at
  its first resend that finds a miss slot and, for a dirty victim, a free
  writeback slot, unless the record has already held 63 misses of other
  threads in the set.
- A thread whose miss in the record's set is held, or refused for want of a
  way that can be replaced, a miss slot or a writeback slot, while the record
  names no successor, becomes its successor (release 1.1). The record holds
  it at most 63 times, and its misses that find both ways waiting for fills
  or reserved are refused only for as long as the recorded thread's are.
  When the recorded thread's probe frees the record, or at the 63rd held
  miss, the record passes to the successor with its count at zero, and the
  bound above applies to it from then on.
- A thread whose store was answered RETRY at replay finds its line reserved,
  and its resent store hits, unless the line has already refused 63 flushes
  of other threads and a later flush has invalidated it (release 1.1), or a
  BIST run has cleared the arrays since. After a BIST run the resent store
  misses, fetches the line again and is answered RETRY at that replay, and
  the store sent after it hits. A thread whose flush the reservation refuses
  is refused by one reservation at most 63 times.
- In release 2.1 the line's count also rises at every load hit of the line,
  at every store hit of another thread, at every probe of a thread that
  waits in the bank or with the reserved opcode that hits the line, and at
  every flush of the line that finds it DIRTY and no free writeback slot.
  It rises too at every probe of the set that no line of its tag meets and
  that changes nothing while the line is the set's LRU way: a refused or
  held miss, a flush miss, a probe of a waiting thread and the reserved
  opcode (specification, section 3.8). The raise that finds the count
  at 63 ends the reservation and leaves the line in the cache, not
  reserved. The owner's resent store hits if it decides within the 63 cycles
  that begin with the first raise. A store that decides later hits if the
  line is still in the cache, and otherwise misses, fetches the line again
  and is answered RETRY at that replay, and the store sent after it hits
  within the same window.
- In release 2.1 a reserved line whose owner does not return can be replaced
  after at most 192 probes have written its entry while it was reserved, and
  after 64 when no two of them are closer than three cycles. A thread whose
  miss in the set is refused while the line is the set's LRU way raises the
  count at each refusal, so its own resends end the reservation, and it
  allocates at a later resend that finds a miss slot and, for a dirty
  victim, a free writeback slot, unless the miss record keeps the set for
  another thread.

These refusals have no bound, and they are known weaknesses (specification,
sections 3.4 and 3.11):

- a miss refused for lack of a miss slot or a writeback slot
- a miss in the record's set, held or refused, while the record names
  another thread as successor, until the thread is named, because a thread
  whose miss in the set decides first after the record has passed on is
  named ahead of it (release 1.1)
- a miss that finds both ways of its set waiting for fills or reserved while
  the record holds another set, until the thread takes the record, and the
  record stays in its set for as long as other threads keep missing there
  (release 1.1)
- a miss that finds both ways of its set waiting for fills or reserved while
  the record has passed to a thread whose engine, built to release 1.0,
  dropped its load, until that thread probes the bank again or the record
  lapses (release 1.1)
- a store or flush that meets a line waiting for its fill, when other threads
  flush the line and miss on it again between its resends (every release)
- a flush refused while a writeback of its bank is outstanding (every
  release)
- a miss in a set where one way holds a reservation whose owner does not
  return and the other way waits for a fill or is reserved, until a flush
  of another thread invalidates the line after 63 refused ones (releases 1.1
  and 2.0)
- in release 2.1, a miss refused while the LRU way of its set waits for a
  fill and the other way is reserved, until that fill, because such a
  refusal raises no count
- in release 2.1, an owner's store whose resends keep deciding more than 63
  cycles after the first raise of its line's count, while other threads
  keep the line and its set busy, because the line can be evicted before
  each resend

===================
3. Memory interface
===================

3.1 Transfers
-------------

A beat or a read request is transferred at an edge of ``clk_core`` at which
valid and ready are both high. A line takes two beats on ``mem_fill`` and on
``mem_wb``, word 0 first with ``last`` low and word 1 second with ``last``
high. Both beats carry the same address.

3.2 Rules kept by the cache
---------------------------

The cache keeps these rules on the memory side:

1. ``mem_req_valid`` and ``mem_wb_valid`` stay high, with their fields
   unchanged, until accepted.
2. The two beats of a writeback are sent back to back. The second is valid in
   the cycle after the first is accepted, and the beats of two lines never
   interleave.
3. A line is not read while a writeback of that line waits to have its last
   beat accepted. The line enters the pending-writeback table at the decision
   that evicts or flushes it, before its data are read.
4. A line has at most one read outstanding, and at most 64 reads are
   outstanding in all, because each outstanding read belongs to a waiting
   thread. At most two writebacks per bank are outstanding.
5. ``mem_fill_ready`` is registered. It is low during a core reset, while
   any bank is not ready (clearing its arrays after a reset or after BIST) and
   while the BIST enable is high. It stays high through the drain before the
   March test, because the drain waits for every outstanding read. It can
   also fall for a while when a bank replays a long chain, because a bank
   buffers one fill line at a time.

3.3 Rules kept by the memory controller
---------------------------------------

The memory controller must keep these rules:

1. It runs on ``clk_core`` and is reset by ``rst_core_n`` together with the
   cache, so no fill or writeback crosses a core reset.
2. A read returns the data of every writeback whose last beat was accepted
   before the read was accepted.
3. Each read gets exactly one fill. Fills of different reads can return in any
   order. The two beats of one line can have idle cycles between them, but no
   beat of another line. A fill beat that has not been taken may be withdrawn
   or changed.
4. Reads and writebacks are accepted within a bounded time, whether or not the
   cache takes fills at the time.

The cache does not check the beat order of a fill. A fill that breaks rule 3
gives results that are not specified.

============
4. Registers
============

4.1 Access
----------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high
(NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. Registers are
32 bits wide at word addresses, and ``haddr[1:0]`` are ignored. A read returns
the whole word for any ``hsize``. A write to ERROR_CLEAR takes effect only if it
writes byte lane 0 (a word, a halfword at ``haddr[1]`` = 0 or a byte at
``haddr[1:0]`` = 0). ERROR_CLEAR reads as 0. Writes to read-only registers
are ignored. Addresses not in Table 9 read as 0, ignore writes and answer
OKAY.

The registers marked core in Table 9 live in the ``clk_core`` domain and are
reached by a request and acknowledge handshake. An access to them holds
``hreadyout`` low for up to 8 ``hclk`` cycles, or up to 16 when its address
phase is sampled at the edge that completes another core register access or
at one of the 3 ``hclk`` edges after it. Such an access first waits for the
earlier handshake to return to zero. The earlier request falls one edge
before its access completes, the core lowers its acknowledge within 4
``clk_core`` cycles (34.3 ns), and the bus side sees that through its two-flop
synchroniser within 3 ``hclk`` edges, so a new request may have to wait
until the fifth edge after the completion. These bounds hold with
``clk_core`` and ``hclk`` at the frequencies of Table 1, or with a slower
``hclk``. Other accesses (the ID register, reads of ERROR_CLEAR, writes to
read-only registers and unmapped addresses) complete without wait states.
While the core is in reset, and after ``rst_core_n`` is released until the bus
side sees the core running (up to 5 ``hclk`` cycles after the release, section
6.3), every access to a core register ends with the two-cycle ERROR response
(``hresp`` high with ``hreadyout`` low for one cycle, then with ``hreadyout``
high), reads of ERROR_CLEAR and writes to STATUS, BIST_FAIL and the counters
included.

4.2 Register map
----------------

Table 9 gives the register map.

.. table:: Table 9. Register map

   ==============================  =============  ======  =====  ==============  ============================================
   Offset                          Name           Access  Core   Reset           Description
   ==============================  =============  ======  =====  ==============  ============================================
   0x000                           ID             RO      no     0x56444304      block identity, revision in bits 3:0
   0x004                           STATUS         RO      yes    0x00000000      Table 10
   0x008                           ERROR_CLEAR    WO      yes                    write 1 to bit 4+b to clear bank b's fill error
   0x010                           BIST_FAIL      RO      yes    0x00000000      bit 4b+k: bank b, SRAM k failed
   0x100 + 0x10 b + 4 k            counters       RO      yes    0x00000000      Table 11
   ==============================  =============  ======  =====  ==============  ============================================

The revision in bits 3:0 of the ID register is also the IDCODE's version
field (section 5.1). It is 1 in releases 1.0 and 1.1 (ID 0x56444301), 2 in
release 2.0 (ID 0x56444302), 3 in release 2.1 (ID 0x56444303) and 4 in
release 2.2 (ID 0x56444304). The revision is set by tie cells that a change
in metal alone can rewire (integration notes, section 11), so a metal
revision of 2.0 reads a new value without a new base layer. Releases 2.1
and 2.2 are such revisions.

Table 10 gives the STATUS fields. The reset values are those after
``rst_core_n``.

.. table:: Table 10. STATUS

   ======  ==================  ================================================================
   Bits    Field               Meaning
   ======  ==================  ================================================================
   [0]     core ready          all banks ready and no BIST run, so the ports accept requests
   [1]     bist busy           a BIST run is in progress, from its start until the banks clear
   [2]     bist done           the last run has ended, cleared when a run starts
   [3]     bist pass           done and no fail bit set
   [7:4]   fill error          bit 4+b: bank b took a fill that matched no TRANSIENT line
   [31:8]                      zero
   ======  ==================  ================================================================

The fill error bits are sticky and are cleared by ERROR_CLEAR or by a core
reset. A new error in the cycle of its clear leaves the bit set. The SRAM index
k of BIST_FAIL is 0 for the way 0 tag SRAM, 1 for way 1 tags, 2 for way 0 data
and 3 for way 1 data.

4.3 Counters
------------

Each bank has four 32-bit counters of its events, which wrap and are cleared
only by a core reset. Counter k of bank b is at 0x100 + 0x10 b + 4 k. Table 11
defines the events. A read returns a value captured in one ``clk_core`` cycle
during its handshake.

.. table:: Table 11. Bank counters

   ===  ============  ==========================================================================
   k    Name          Counts
   ===  ============  ==========================================================================
   0    hits          load and store probes that find their line CLEAN or DIRTY
   1    misses        probes that allocate a line, and loads that join a chain
   2    retries       responses with status RETRY, stores refused at replay included
   3    writebacks    lines whose writeback was started (victims, dirty flushes and drain)
   ===  ============  ==========================================================================

Flush hits are not counted as hits. The misses counter therefore exceeds the
number of line reads sent to memory by the number of loads that joined a
chain. In release 1.1, misses held by the miss record and flushes refused by a
reservation are counted as retries only.

======================
5. Test access port
======================

5.1 Instructions
----------------

The TAP follows the IEEE 1149.1 state machine. The instruction register has
4 bits, loads 0001 in Capture-IR and shifts least significant bit first.
``tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR. Table 12 lists the instructions.

.. table:: Table 12. TAP instructions

   =======  ========  ========  ==================================================
   Code     Name      Length    Data register
   =======  ========  ========  ==================================================
   0001     IDCODE    32        0x4DC00A6B, loaded in Test-Logic-Reset
   1000     MBIST     19        Table 13
   1111     BYPASS    1         captures 0
   others   BYPASS    1         captures 0
   =======  ========  ========  ==================================================

The IDCODE holds the revision (0x4 in release 2.2, 0x3 in release 2.1 with
IDCODE 0x3DC00A6B, 0x2 in release 2.0 with IDCODE 0x2DC00A6B, 0x1 in
releases 1.0 and 1.1) in bits 31:28, part number 0xDC00 in bits 27:12 and
0x535 in the manufacturer field, bits 11:1. That field is not an assigned
JEDEC code, and the chip's own code is to be set at chip integration.

5.2 MBIST register
------------------

Table 13 gives the MBIST data register.

.. table:: Table 13. MBIST data register

   =======  ========  ==================================================================
   Bits     Field     Meaning
   =======  ========  ==================================================================
   [0]      start     captures the current start bit, written by Update-DR
   [1]      busy      a run is in progress
   [2]      done      the last run has ended
   [18:3]   fail      BIST_FAIL bits 15:0, zero until done is seen
   =======  ========  ==================================================================

A run is requested when Update-DR changes the start bit from 0 to 1, so a
further run needs the bit written to 0 and then to 1 again. The other fields
are ignored by Update-DR. A request that reaches the core while a run is
in progress is dropped. If the banks are clearing, the run starts once they are
ready. A Capture-DR from 10 ``tck`` cycles after that Update-DR shows busy high
and done low until the run ends, and busy low and done high after it, with
no capture between the two that shows both low. A run takes the drain, then 7,168 cycles of
March test, then the clearing of 256 cycles. On an empty cache it lasts about
9,000 ``clk_core`` cycles (77 us) from that Update-DR until the ports accept
requests again. About 15 of them bring the start into the core and close the
ports, about 1,540 drain the banks (specification, section 3.10), about 7,170
hold the March test and the gaps around the BIST enable, and about 260 clear
the banks and open the ports.

The start leaves the TAP on later ``tck`` edges, through a four-phase
handshake with the core. ``tck`` must therefore run for at least 8 cycles
after the rising edge that leaves that Update-DR, with the core out of reset,
for the handshake to complete. The TAP raises its request at the first of
these edges. The core's acknowledge follows each change of the request within
4 ``clk_core`` cycles (34.3 ns, less than a ``tck`` cycle at the frequencies
of Table 1), and the TAP sees each change of the acknowledge through its
two-flop synchroniser within 3 edges. It lowers the request at the edge after
it sees the acknowledge, at the fifth edge at the latest, and sees the
acknowledge fall by the eighth. If ``tck`` stops before the first of these
edges, no run starts until it runs again. If it stops while the request is
high, every core reset lets the same start begin another run (Table 16).

5.3 A BIST run at the ports
---------------------------

Once a start reaches the core, ``req_ready`` falls on all ports. Requests
already taken are served to the end, and each gets its response. Misses are
filled and replayed, and all DIRTY lines are written back, so memory traffic
continues for a while. ``mem_fill_ready`` then stays low until the banks have
cleared after the March test. The registers stay readable, with STATUS
showing busy and core ready low. When the banks are ready, ``req_ready`` rises again. Data stored
before the run are kept in memory, and the first requests after it miss.

=========
6. Resets
=========

6.1 Minimum lengths and release
-------------------------------

Each reset must be held for the minimum length of Table 14. The specification,
section 6.3, derives these lengths.

.. table:: Table 14. Reset lengths and release

   ==============  ================================  ======================================================
   Reset           Minimum length                    Release
   ==============  ================================  ======================================================
   ``rst_core_n``  7 ``clk_core`` cycles (60.0 ns)   at any time, through a two-flop synchroniser
   ``hresetn``     8 ``hclk`` cycles (102.9 ns)      in step with ``hclk``, timed as an ``hclk`` input
   ``trst_n``      2 ``tck`` cycles (80 ns)          with ``tms`` high
   ==============  ================================  ======================================================

The resets can be asserted and released in any order, alone or together.

6.2 One reset alone
-------------------

Table 15 gives what a reset of one clock domain does when the others keep
running. No port accepts a transfer while the logic behind it is in reset or
while the banks clear their arrays.

.. list-table:: Table 15. A reset of one domain
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared, and seen at the ports
     - Kept
   * - ``rst_core_n``
     - Port buffers, queues, banks, miss and writeback queues, counters, fill
       error bits, BIST controller and fail bits. Requests taken before the
       reset get no response, and DIRTY lines are lost without writeback.
       ``req_ready``, ``rsp_valid``, ``mem_req_valid``, ``mem_wb_valid`` and
       ``mem_fill_ready`` are low. A BIST run in progress is abandoned.
       Accesses to core registers end with ERROR.
     - AHB-Lite slave state, ID register, TAP state and its instruction.
   * - ``hresetn``
     - AHB-Lite slave: ``hreadyout`` high, ``hresp`` OKAY, ``hrdata`` zero,
       a transfer in progress abandoned. An ERROR_CLEAR write in progress may
       or may not take effect.
     - All core state, counters and fill error bits, the BIST run and the TAP.
   * - ``trst_n``
     - TAP in Test-Logic-Reset with IDCODE selected, start bit and start
       request cleared. A start that the core has not yet taken may be lost.
     - All core state, a BIST run in progress and the AHB-Lite slave.

The assertion of ``rst_core_n`` clears the port outputs of Table 15 through
the reset tree, so they fall some nanoseconds after it, not at once. In the
routed netlist of release 2.0 the last of them was low 4.96 ns after the
fall at the slow corner (run gate_delays_2), within the ``clk_core`` cycle
in which the reset is asserted. The engines are reset with ``rst_core_n``,
so a transfer in that cycle is dropped with the rest.

6.3 First access after release
------------------------------

After ``rst_core_n`` is released, the banks clear their arrays and
``req_ready`` rises within 300 ``clk_core`` cycles. A request can be sent in
the first cycle in which ``req_ready`` is high.

After ``hresetn`` is released, a transfer whose address phase is sampled at the
first ``hclk`` edge is taken. With the core running, a core register access
made then completes with OKAY and the current value.

After ``rst_core_n`` is released, core register accesses still end with ERROR
until the bus side sees the core running. The core raises its running flag at
the third ``clk_core`` edge after the release, two edges of the reset
synchroniser and one of the flag (25.7 ns), and the bus side's two-flop
synchroniser takes up to 3 ``hclk`` cycles more (38.6 ns). That is 64.3 ns, or
5.0 ``hclk`` cycles at the clocks of the specification, Table 8, so an access
whose address phase is sampled at the sixth ``hclk`` edge after the release or
later is taken.

After ``trst_n`` is released with ``tms`` high, the TAP is in Test-Logic-Reset.
An instruction scan can begin at the first ``tck`` edge.

==============================
7. Requests that meet
==============================

Table 16 gives the outcome wherever requests can meet on one address or one
resource, and says where the order is free. The cases name two
different threads A and B. In release 2.1 a request answered RETRY or ERROR
"with nothing changed" can still have raised the count of a reserved line of
its set (section 2.4), which changes no data.

.. list-table:: Table 16. Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - One line from two ports in one cycle
     - Both go to one bank, and the allocator's round-robin state decides
       which is probed first. The order is free. Each is then served as if it
       came alone in that order. Two loads of a missing line both get OK with
       the filled data, the first by allocating the line and the second by
       joining its chain. A load and a store to one word return the old or the
       new value. Two stores to one byte leave the value of the one probed
       last. Two stores to a missing line are both refused, the first at
       replay with the line reserved for its thread.
   * - Two requests of one port to one bank
     - Probed in the order taken. Responses in any order.
   * - A store (B) after a load (A) that waits on the line
     - The store meets a TRANSIENT line and is answered RETRY, with nothing
       changed. A's load gets the filled data. B's store, sent again after
       the replay, hits and is answered OK.
   * - A store or flush (B) of a line that other threads flush and load again
       between B's resends
     - Each time B meets the line TRANSIENT it is answered RETRY with
       nothing changed. Neither the miss record nor a reservation counts
       these refusals, and they have no bound in any release, which is a
       known weakness.
   * - A load that meets a line while its fill is written
     - No probe is issued from the fill's last beat until its replay ends,
       and the fill reads its tags only after two cycles without issue. A
       load probed before the fill's tag read is on the chain and gets the
       filled word at replay. A later load hits after the replay and gets
       the line's data. The fill gives no cause for RETRY, and the load
       never gets data from before the fill.
   * - A flush of a TRANSIENT line
     - RETRY, with nothing changed, in every release. The flush meets the
       TRANSIENT line and is never taken as a flush that finds no line, so it
       is not answered OK while the fill is awaited. Sent again after the
       replay, the flush finds the line CLEAN, invalidates it and is answered
       OK if the bank has no writeback outstanding, else RETRY with the line
       already invalid. A fill whose chain head is a store of another thread
       leaves the line reserved, and the flush is then refused by the
       reservation in release 1.1.
   * - A flush of a DIRTY line
     - The writeback starts, the line becomes INVALID and the answer is
       RETRY. Sent again, the flush misses and is answered OK once memory has
       accepted the last beat of every writeback of that bank.
   * - A flush while another line's writeback is outstanding in its bank
     - RETRY, even when its line is clean or absent. Under continuous
       dirty evictions in that bank a flush can be refused for as long as they
       last. This is a known weakness in every release.
   * - A flush (B) of a line reserved for A
     - In release 1.1 the flush is answered RETRY while the line has refused
       fewer than 63 flushes of other threads. The line keeps its state, data
       and reservation, the refusal is counted, and no writeback starts. A's
       store, sent again, hits. Once 63 flushes have been refused, a flush
       acts as in release 1.0. In release 1.0 the line is invalidated as
       usual and the reservation ends. A's store, sent again, misses and
       fetches the line again, and flushes from other threads can repeat
       this without limit. In release 2.1 the flush is refused while the
       line's count is below 63, and the count also rises at the other
       probes of section 2.4, so fewer flushes can be refused. A's store,
       sent again, is sure to hit only within the 63 cycles that begin with
       the first raise of the count.
   * - A flush (A) of a line reserved for A
     - The line is invalidated as usual and the reservation ends, in every
       release. A DIRTY line with no free writeback slot is kept and the
       flush is answered RETRY, and in release 2.1 that flush raises the
       count.
   * - A load or store (B) that hits a line reserved for A (release 2.1)
     - Served as usual, and a store leaves the line DIRTY and reserved. The
       line's count rises by one, and the raise that finds it at 63 ends the
       reservation, with the line kept. A's store, sent again, hits if it
       decides within the 63 cycles that begin with the first raise. In
       releases 1.1 and 2.0 the count stays as it is.
   * - A miss (B) in the set of a line reserved for A, a flush (C) of that
       line and A's resent store (release 2.1)
     - The bank decides them one at a time, in the order of section 2.3,
       which is free between ports. C's flush is answered RETRY while the
       count is below 63, and each refusal raises it. B's miss allocates in
       the other way if that way can be replaced. Otherwise it is refused or
       held, and it raises the count when the reserved line is the set's
       LRU way. A's store that decides before the reservation ends hits, is
       answered OK and ends the reservation without a raise. The line is
       then DIRTY and not reserved, so C's resent flush starts its
       writeback (RETRY, then OK) and B's resent miss can replace it. If the
       reservation has ended first, A's store hits while the line is still
       in the cache, and otherwise misses, fetches the line again and is
       answered RETRY at that replay.
   * - Evict, then reload, of a DIRTY line
     - The victim's line address enters the pending-writeback table at the
       eviction's decision. A miss of the same line, even in the next cycle,
       waits in the miss queue until memory accepts the writeback's last
       beat, and the read returns the written data. Later misses of that bank
       wait behind it.
   * - A second request of a waiting thread
     - If the thread waits in the bank that the request goes to, the answer is
       RETRY, with nothing changed. A second request to another bank is
       served as usual, which breaks engine rule 1 of section 2.4.
   * - A fill for no TRANSIENT line
     - Both beats are taken and dropped, nothing else changes, and the bank's
       fill error bit (STATUS bit 4+b) is set.
   * - A miss (A) to a set whose ways are both TRANSIENT or reserved
     - RETRY, until a fill leaves a way CLEAN and not reserved, an owner's
       store hits, or a flush invalidates a way. A fill whose chain head is a
       store leaves its way reserved, so the miss is still refused after it.
       In release 1.1, A takes the bank's miss record for the set if the
       record is free. In release 1.0, two threads that keep missing in one
       set can keep both ways TRANSIENT and refuse a third thread's miss
       without limit. In release 2.1 a reservation can also end without its
       owner, as the next rows give.
   * - Misses to a set whose two ways are both reserved (release 2.1)
     - RETRY. Each refused or held miss raises the count of the line in the
       set's LRU way, and a hit on either line raises that line's count. A
       hit on the line in the LRU way points the LRU bit at the other line,
       whose count the next refusals raise. A line's reservation ends after
       at most 192 writes of its entry, and after 64 when no two are closer
       than three cycles. The next miss that finds a miss slot and, for a
       DIRTY line, a free writeback slot then replaces that line, unless the
       miss record keeps the set for another thread. The owner's store, sent
       again later, misses and fetches its line again.
   * - Misses to a set with one way reserved and the other TRANSIENT
       (release 2.1)
     - RETRY. While the LRU bit points at the reserved way, each refusal
       raises its count as in the row above. While it points at the
       TRANSIENT way, a refusal raises nothing, and a hit on the reserved
       line points the LRU bit there. Those refusals last until the fill,
       which leaves its way CLEAN, so the next miss can replace it, or
       reserved for a store at the head of its chain, whose count the next
       refusals raise. The fill time has no bound at the ports, so this is
       a known weakness.
   * - The miss record in a set with a reserved way (release 2.1)
     - The recorded thread's refused misses and the held misses of other
       threads raise the count of the reserved line while it is the set's
       LRU way, as any refusal does. When its reservation ends, the way can
       be replaced, and the recorded thread allocates it at its first resend
       that finds a miss slot and, for a DIRTY line, a free writeback slot,
       unless the record has lapsed. Misses of other threads that would
       allocate are held until then, and counted.
   * - A miss (B) to the set that the miss record keeps for A (release 1.1)
     - A miss of B that would allocate is answered RETRY with nothing
       changed, and counted. A miss of B that is refused anyway, for want of
       a way that can be replaced, a miss slot or a writeback slot, is
       answered RETRY and not counted. If the record names no successor yet,
       either miss makes B its successor. A hit, a chain join or a flush of
       B is served as usual.
       A's resend allocates once a way of the set can be replaced and the
       miss and writeback slots allow it. Every probe of A in the bank,
       except a miss in the set that does not allocate, frees the record, and
       so does the 63rd held miss. If a successor is named, the record passes
       to it in the same set with its count at zero instead of being freed.
   * - A miss (C) to the set of the miss record, while the record keeps it
       for A and names B as successor (release 1.1)
     - RETRY with nothing changed, and counted if C's miss would allocate.
       C is named at its first miss in the set after the record has passed
       to B, unless another thread's miss in the set decides first and is
       named ahead of it. C's refusals have no bound until it is named,
       which is a known weakness.
   * - A miss of A in another set with no usable victim, while A holds the
       miss record (release 1.1)
     - RETRY. The probe frees the record, or passes it to its successor, at
       its decision and makes no new record there. A can take the record for
       the other set at a later resend, once the record is free. The case
       arises only when A's engine breaks rule 2 of section 2.4, as one built
       to release 1.0 may for a load.
   * - Misses of A and B in one bank, both with no usable victim
       (release 1.1)
     - A decides first and takes the record, and B is not recorded while
       the record is valid. If B's miss is in A's set and the record names no
       successor, the refusal names B, and B takes the record when A releases
       it or it lapses. In another set B is refused without a bound until it takes the
       record itself, which is a known weakness.
   * - B is named successor of the miss record that A holds, and B's engine,
       built to release 1.0, then drops the load (release 1.1)
     - B's probes in the bank before the hand-over leave the successor as it
       is. When A releases the record, it passes to B and stays with B until
       B's next probe in the bank, a reset or a BIST run, or until 63 held
       misses of other threads in the set make it lapse. No miss in another
       set of the bank is recorded in that time, which is a known
       weakness.
   * - A miss with the bank's two miss slots in use, or a DIRTY victim or
       DIRTY flush with its two writeback slots in use
     - RETRY, with nothing changed. Other threads' misses and writebacks can
       repeat this refusal without a bound, in every release. The miss record
       neither counts nor bounds it.
   * - Two DIRTY victims or DIRTY flushes in one bank at decisions less than
       three cycles apart
     - The later one is answered RETRY with nothing changed, so the beats of
       the two lines cannot interleave.
   * - Three threads storing to three lines of one set
     - Each store's fill is reserved for its thread. A third store that finds
       both ways reserved is refused until an owner's store hits, and in
       release 1.1 it takes the miss record if the record is free. Each store
       completes when its thread sends it again (engine rule 2). In release
       2.1 the third store's refusals also raise the count of the LRU way's
       line, and it replaces that line once the reservation has ended. That
       line's owner, if it has not sent its store again within the 63 cycles
       that begin with the first raise, then misses and fetches the line
       again.
   * - A fill and a dirty victim in one bank
     - Not visible at the ports. The fill waits for older probes to decide,
       so its data writes and the victim's reads never share a data SRAM
       cycle.
   * - A counter read while the counter counts
     - The 32 bits are captured in one ``clk_core`` cycle during the
       handshake, so the value is consistent. Which events of the handshake
       cycles it includes is free.
   * - A fill error and its clear in one cycle
     - The bit stays set.
   * - BIST started under traffic
     - As section 5.3. All requests taken before the start are answered, and
       stored data reach memory before the March test. A store answered
       RETRY at a replay during the drain misses when it is sent again after
       the run, is answered RETRY at its new replay, and hits when it is sent
       once more. A thread refused during the drain can find its set taken
       by other threads' misses after the run.
   * - A second BIST start during a run
     - Dropped.
   * - A core register access and a core reset
     - An access that meets the start of a core reset ends either with the
       value read before the reset or with ERROR. The order is free. Accesses
       during the reset, and for up to 5 ``hclk`` cycles after its release
       (section 6.3), end with ERROR.
   * - A BIST start and a core reset
     - A start written to the MBIST register during a core reset, or whose
       handshake (section 5.2) has not completed when the reset begins, can
       begin a run after the reset, once the banks are ready. A run in
       progress at the reset is abandoned.
   * - Each reset alone in mid-transfer
     - As Table 15. A core reset drops engine requests and responses and
       memory beats in flight together with the memory controller. An
       ``hresetn`` drops the AHB transfer in progress. A ``trst_n`` ends a
       scan in progress.

==================================
8. Bank partition ``dcache_bank``
==================================

8.1 Ports
---------

The bank is placed four times without parameter override. Its clock is
``clk`` (``clk_core``) and its reset ``rst_n`` is the synchronised core reset,
asserted asynchronously and released synchronously. All outputs are
registered except ``issue``, the bank's issue decision, which is formed from
bank registers only. Table 17 lists the ports, and the specification,
section 10.7, gives their timing budgets. The two crossbar write ports,
``wr0_*`` and ``wr1_*``, have the same fields. Releases 1.1, 2.0 and 2.1
keep every port and handshake of release 1.0. Their held misses and refused
flushes are RETRY responses and raise ``evt_retry`` like any other, and a
raise of a reservation count in release 2.1 raises no event.

.. table:: Table 17. Ports of dcache_bank

   ==================  =====  ======  ==================================================================
   Port                Dir    Width   Description
   ==================  =====  ======  ==================================================================
   ``clk``             in     1       bank clock
   ``rst_n``           in     1       bank reset, active low
   ``test_mode``       in     1       scan test
   ``scan_en``         in     1       scan shift, test enable of all clock gates
   ``scan_in``         in     2       chain inputs, stitched in layout
   ``scan_out``        out    2       chain outputs, stitched in layout
   ``wake``            in     1       a request for this bank waits in a port input buffer
   ``wrK_valid``       in     1       write into the request queue at this edge (K = 0, 1)
   ``wrK_port``        in     3       source engine port
   ``wrK_thread``      in     6       thread number
   ``wrK_op``          in     2       opcode
   ``wrK_tag``         in     14      ``addr[27:14]``
   ``wrK_set``         in     8       ``addr[13:6]``
   ``wrK_word``        in     1       ``addr[3]``
   ``wrK_mask``        in     8       store byte mask
   ``wrK_wdata``       in     64      store data
   ``issue``           out    1       a queue entry leaves the queue at this edge, unregistered
   ``rsp_valid``       out    1       response FIFO head valid
   ``rsp_port``        out    3       engine port of the response
   ``rsp_thread``      out    6       thread number
   ``rsp_status``      out    2       status
   ``rsp_rdata``       out    64      load data
   ``rsp_ready``       in     1       the corner takes the head at this edge
   ``miss_valid``      out    1       strobe, a line read enters the miss queue
   ``miss_line``       out    22      {tag, set} of the line
   ``miss_credit``     in     1       strobe, one of this bank's reads was sent to memory
   ``wb_start``        out    1       strobe, a line enters the pending-writeback table
   ``wb_line``         out    22      {tag, set} of that line
   ``wb_valid``        out    1       writeback beat
   ``wb_data``         out    64      writeback data
   ``wb_last``         out    1       second beat (word 1)
   ``wb_credit``       in     1       strobe, memory accepted the last beat of one writeback
   ``fill_valid``      in     1       fill beat for this bank
   ``fill_line``       in     22      {tag, set} of the fill
   ``fill_data``       in     64      fill data, word 0 first
   ``fill_last``       in     1       second beat
   ``fill_ready``      out    1       the bank takes a fill beat at this edge
   ``drain``           in     1       level, finish all work and write back DIRTY lines
   ``drained``         out    1       level, nothing left to do and no DIRTY line
   ``ready``           out    1       level, out of reset and not clearing
   ``bist_en``         in     1       BIST enable of all four SRAMs
   ``bist_addr``       in     9       BIST address
   ``bist_men``        in     1       BIST memory enable
   ``bist_wen``        in     1       BIST write enable
   ``bist_ren``        in     1       BIST read enable
   ``bist_pattern``    in     1       data background, 0 all zeros, 1 all ones
   ``bist_compare``    in     1       compare the SRAM outputs with the background now
   ``bist_clear``      in     1       clear the fail flags
   ``bist_fail``       out    4       sticky fail flags, one per SRAM
   ``evt_hit``         out    1       strobe, counted as a hit
   ``evt_miss``        out    1       strobe, counted as a miss
   ``evt_retry``       out    1       strobe, a RETRY response
   ``evt_wb``          out    1       strobe, a writeback started
   ``evt_fill_error``  out    1       strobe, a fill matched no TRANSIENT line
   ==================  =====  ======  ==================================================================

8.2 Bank handshakes
-------------------

The bank's interfaces to the top level rely on credits rather than
backpressure. Table 18 gives the rule of each.

.. list-table:: Table 18. Bank handshakes
   :header-rows: 1
   :widths: 22 78

   * - Interface
     - Rule
   * - Request queue
     - The corner writes only when it holds a free-entry credit for the queue.
       It starts with Q credits, spends one per write and gets one back with
       each ``issue`` strobe, which it registers at the issue edge and counts
       in the next cycle's allocation. ``wr0`` is queued ahead of ``wr1`` in
       one cycle.
   * - Response
     - ``rsp_ready`` pops the head at the same edge. It is used only to move
       the FIFO's read side.
   * - Miss
     - The bank starts with two miss credits and spends one per
       ``miss_valid``. ``miss_credit`` returns one.
   * - Writeback
     - The bank starts with two writeback credits and spends one per
       ``wb_start``. The two beats of the line follow on ``wb_valid`` with no
       backpressure, because the slot is reserved. ``wb_credit`` returns one
       credit when memory accepts the last beat, in the order of the
       ``wb_start`` strobes.
   * - Fill
     - A beat is taken at an edge with ``fill_valid`` and ``fill_ready``
       high. ``fill_ready`` is registered. It is low from a fill's last beat
       until the replay of that line ends, because the bank buffers one line.
   * - Drain
     - ``drained`` rises when the queue, pipeline and response FIFO are empty,
       no line is TRANSIENT or DIRTY and all credits are home, and stays high
       while ``drain`` is high.
   * - BIST
     - The strobes act at the edge at which the SRAMs latch them.
       ``bist_compare`` is high one cycle after the read strobe, and a
       mismatch sets ``bist_fail`` one cycle after the edge that samples
       ``bist_compare``. The tag SRAMs act only where ``bist_addr[8]`` is 0
       and use bits 7:0. MEN is low for a cycle on each side of a ``bist_en``
       change.
   * - Wake
     - ``wake`` is combinational from the corner's port buffer registers and
       goes only into the root clock gate's enable.
