..
   ===========================================================================
   protocol_model_1_1.rst : Murphi models with the rules of release 1.1
   ===========================================================================

##############################################################
protocol_model_1_1: miss record, its successor and flush count
##############################################################

Release 1.1 adds the bank's miss record, with its successor, and the
refused-flush count of a reservation (specification, sections 3.8 and 3.11).
Both Murphi models now hold them. The bank counts to 63, which no model can
reach, so the models count to a constant ``BOUND`` of 2: the record lapses at
its second held miss, and a reservation refuses two flushes of other threads
and gives way at the third. At 2 each count still passes through a value
between zero and its end, as the bank's counts do, at a small cost in states.

The record names as its successor the first other thread whose miss in the
recorded set does not allocate, whether it is held or refused. When the
recorded thread releases the record, or at its last held miss, the record
passes to the successor in the same set with a count of zero and no
successor, and without a successor a released record is freed. Making the
record empties the successor. Both models follow this rule as the bank's
miss record RTL holds it, and the pipeline model's registered matches take in
a hand-over as they take in the other updates.

The message model has one set, two ways, three threads and three lines, as
before. Engines in it may also send another request in place of a refused
load or flush, so that the record is seen to end when its thread leaves its
miss. The pipeline model registers the record's set and thread matches as a
probe enters the tag output stage, with the update of the probe deciding at
that edge taken in, and the decision uses only the registered matches. It does
not forward the entry that a probe rewrites as it stands, since the bank does
not.

A record can only be made with three threads and three tags in one set, and a
thread can be held by a second record before it is served only with four
threads and four lines in one set. Table 1 gives the five runs that ``make
model`` makes for this. The full models at four threads run far past five
minutes, so the message model runs there with engines that always resend, and
the pipeline model with loads only.

.. table:: Table 1. Runs of make model

   ===================  =======  ====  =============  ===========================
   Run                  Threads  Sets  Lines or tags  Requests
   ===================  =======  ====  =============  ===========================
   protocol             3        1     3              all, refused ones replaced
   protocol_successor   4        1     4              all, always resent
   pipeline             2        2     2 per set      all
   pipeline_record      3        1     3              all
   pipeline_successor   4        1     4              loads only
   ===================  =======  ====  =============  ===========================

1. Runs
=======

Both targets were run on the models of commit ``6a5555a`` with rumur
2025.02.02 (Debian package) and gcc 12.4 at ``-std=gnu11 -O2 -mcx16``, from an
empty build folder. The models ran at 4 threads, and the faults at 1 thread
each, four at a time.

.. code-block:: text

   make -f model/model.mk model RUMUR_THREADS=4
   make -f model/model.mk -j 4 RUMUR_THREADS=1 <the 38 Murphi fault logs of model-faults>

The throughput faults of ``model-faults`` were not run again, since the
throughput model did not change. The verifiers print:

.. code-block:: text

   protocol: 683122 states, 12355020 rules fired in 43s.
   protocol_successor: 1389406 states, 8377476 rules fired in 73s.
   pipeline: 1872857 states, 7616706 rules fired in 64s.
   pipeline_record: 1618580 states, 9361394 rules fired in 111s.
   pipeline_successor: 79732 states, 497698 rules fired in 9s.

2. Properties
=============

Table 2 lists the properties added for release 1.1. Each is checked in both
models, except where the table says otherwise. The counters named in it
belong to the model alone, and the bank does not hold them.

.. table:: Table 2. Properties added for release 1.1

   ===============  ==========================================================  ================================
   Property         Check                                                       Message
   ===============  ==========================================================  ================================
   record bound     once a way of the recorded set has been usable, the         recorded thread refused for want
                    recorded thread's miss is not refused for want of a         of a victim after a way was freed
                    victim while the record holds
   record lapse     a held-miss counter, set to zero when the record is made    more than BOUND misses held by
                    or handed over, never passes ``BOUND``                      one record
   record end       while the record is valid its thread is still sending its   miss record outlives the
                    miss, and in the pipeline model it is not on a chain        recorded miss
   record timing    at every probe decision the registered matches equal the    record match registered before
                    record's set and thread compared there (pipeline only)      the record changed
   hand-over        a thread named by a record, at its held or refused miss     named thread passed over at the
                    while the record had no successor, takes the record at      hand-over of its record
                    its next hand-over
   second record    a thread named by a record that ended without passing to    thread held again by a later
                    it is not held by a later record before it is answered,     record before it was served
                    placed on a chain or sends another request
   flush count      a counter of refused flushes per reservation, set to zero   more than BOUND flushes refused
                    at the owner's replay, never passes ``BOUND``               by one reservation
   flush bound      a flush that invalidates a reserved line comes after        reservation ended before BOUND
                    exactly ``BOUND`` refused flushes                           flushes were refused
   ===============  ==========================================================  ================================

The last two record properties are the bound of a thread that the record
holds one record after another. The models name threads on their own
counters, apart from the bank's successor, so that a bank that names the
wrong thread or none fails them. A thread stays named until the hand-over
that passes the record to it. As the recorded thread it cannot be held, and
once it loses the record by allocating, by a hit or a chain join, by a store
that meets a TRANSIENT line or by a lapse, it may be held again.

An engine of the message model that replaces a held load leaves its thread
named as the bank's successor, and the record passes to that thread all the
same. The record end check therefore also accepts a record handed over to a
thread that replaced its held request, until that thread's next probe. With
that exception removed, the message model fails the check at 13,927 states:
thread 1 is named at a held load, replaces it with a load that joins a chain,
and takes the record when thread 0 allocates.

The owner's resent store must still find its reserved line (``reserved line
lost before its owner resent the store``). A claim now ends only at the flush
that comes after ``BOUND`` refused ones, so this check states that an owner
whose store decides before that flush hits. Ownership, data, order and
deadlock are checked as in release 1.0.

The record bound is stricter than the specification's: the recorded thread is
never refused for want of a victim after a way of its set was usable.
Refusals for lack of a miss credit or a writeback slot are not counted, as in
the specification.

3. Results
==========

Every property passes at the release 1.1 rules. Table 3 compares the runs
with those of release 1.0 and of the record without its successor (commit
``efbfb35``) on the same machine.

.. table:: Table 3. State space before and after

   ===================  ==========  ==========  ===========  ==========  ===========  ===========
   Run                  States 1.0  States,     States,      Rules,      Time,        Time,
                                    record      successor    successor   record, s    successor, s
   ===================  ==========  ==========  ===========  ==========  ===========  ===========
   protocol             26,762      201,480     683,122      12,355,020  11           43
   protocol_successor   n/r         n/r         1,389,406    8,377,476   n/r          73
   pipeline             2,176,067   1,872,857   1,872,857    7,616,706   63           64
   pipeline_record      n/r         1,054,954   1,618,580    9,361,394   69           111
   pipeline_successor   n/r         n/r         79,732       497,698     n/r          9
   ===================  ==========  ==========  ===========  ==========  ===========  ===========

``make model`` took 5 min 35 s from an empty build folder, compilation
included, and no run took more than 2 min. The 38 Murphi faults took
2 min 59 s. The pipeline run at two threads is unchanged, because no record
can be made there. The other runs grew with the successor and with the
model's own naming counters.

Trial copies of a draft of these models, before the naming at a refused
miss, give the reason for the cuts. The message model at four threads and
four lines with replaced requests had explored 9.87 million states after
412 s and was stopped in its liveness check about 7 min in. The pipeline
model at four threads and four tags in one set had explored 14.8 million
states after 300 s with 730,000 still queued, and 12.9 million in 300 s
without flushes. The release 1.0 pipeline model at three threads, two sets
and three tags was stopped after 362 s with 34.8 million states explored,
which is why the record runs have one set.

4. Faults caught
================

Each new property was seen to fail on a model with one planted fault, and
each fault is a target of ``model-faults``. Table 4 lists the faults of
release 1.1. Each failed at the listed state count with its property's
message, and the correct models pass.

.. table:: Table 4. Faults planted for release 1.1

   =========================  ====================================================  ===============  =======
   Fault                      Change                                                Property         States
   =========================  ====================================================  ===============  =======
   protocol-record-hold       misses of other threads are not held (release 1.0)    record bound     7,645
   protocol-record-lapse      the record is not freed at its last held miss         record lapse     8,070
   protocol-record-count      the held-miss count is not raised                     record lapse     8,070
   protocol-record-free       the recorded thread's other outcomes keep the record  record end       899
   protocol-flush-hold        flushes of other threads are not refused (1.0)        flush bound      456
   protocol-flush-count       the refused-flush count is not raised                 flush count      1,366
   protocol-store-count       a store of another thread clears the count            flush count      3,848
   protocol-flush-keep        a refused flush still invalidates the line            reservation      806
   protocol-successor         no successor: a released or lapsing record is freed   second record    154,959
   protocol-successor-held    only held misses name the successor                   hand-over        39,822
   protocol-handover-lapse    a lapsing record is freed, not handed over            second record    230,078
   protocol-successor-rename  every held or refused miss renames the successor      hand-over        22,545
   protocol-successor-keep    a hand-over keeps the successor                       record end       8,092
   pipeline-flush-hold        flushes of other threads are not refused (1.0)        flush bound      1,850
   pipeline-flush-count       the refused-flush count is not raised                 flush count      11,144
   pipeline-record-fold       the registered matches miss this edge's update        record timing    15,643
   pipeline-flush-rewrite     a refused flush is written as it stands, unforwarded  flush count      25,735
   pipeline-record-hold       misses of other threads are not held (release 1.0)    record bound     49,731
   pipeline-record-lapse      the record is not freed at its last held miss         record lapse     71,011
   pipeline-record-free       the recorded thread's other outcomes keep the record  record end       10,263
   pipeline-successor         no successor: a released or lapsing record is freed   second record    35,131
   pipeline-successor-held    only held misses name the successor                   hand-over        5,111
   pipeline-handover-lapse    a lapsing record is freed, not handed over            second record    54,092
   pipeline-handover-fold     the thread match ignores a hand-over at this edge     record timing    37,728
   pipeline-successor-rename  every held or refused miss renames the successor      hand-over        85,594
   =========================  ====================================================  ===============  =======

The successor and lapse faults run at the successor sizes, the other
pipeline faults of the record and hand-over at the record sizes, and the
other message model faults at its own size. The 13 faults of release 1.0
still fail with their own messages. The fault ``protocol-handover-lapse``
passes at three threads and ``pipeline-handover-lapse`` at the record sizes
(732,794 and 2,377,600 states in trial runs), so a lapse without a hand-over
shows only at four threads.

The fault ``protocol-successor`` is the record as first specified for
release 1.1, and its counterexample is the starvation that the successor
fixes. Thread 1's miss on line 0 makes the record while lines 2 and 1 are
TRANSIENT. The fill of line 2 frees way 0, and thread 2's miss on line 3 is
held. Thread 1 allocates way 0 and frees the record. Thread 3's miss on line
2, sent earlier, finds no usable victim and makes a new record. The fill of
line 1 frees way 1, and thread 2's resend is held by that second record. With
the successor, thread 2 takes the record when thread 1 allocates, and its
resend allocates way 1.

The pipeline model gives the same case at its own timing, with the first
refusal a miss refused for want of a victim. Counting from thread 2's issue
at edge 1, thread 0 makes the record at edge 5 and thread 1's miss on tag 1
is refused and named at edge 6. The fill of tag 2 decides at edge 12.
Thread 0's resend allocates at edge 16, which frees the record, and thread
2's miss on tag 1 makes a second record at edge 17. The fill of tag 0 decides
at edge 21, and thread 1's resend is held at edge 25.

The fault ``protocol-successor-held`` is the successor as first written, with
naming at held misses only. Thread 2 makes the record, and thread 3's miss in
the set is refused for want of a victim. After a fill, thread 0's miss is
held and named, so the record passes to thread 0 and thread 3 is passed over.
The fold fault ``pipeline-handover-fold`` shows the hand-over's timing hazard:
thread 1 is named, thread 0 allocates and hands the record over at edge n,
and thread 1's resend, issued one edge behind, decides at n+1 with a thread
match taken against thread 0.

The fold fault ``pipeline-record-fold`` shows the record's timing hazard:
thread 0's miss makes the record at edge n, while thread 1's resent store,
issued one edge behind it, has its matches registered without the new record
and decides at n+1 with them. The rewrite fault shows why a refused flush
needs the hit write: the flushes of threads 2 and 0, issued at consecutive
edges, decide at consecutive edges, and the second reads the count from the
SRAM without the first one's update, so that three flushes are refused where
two may be.

5. Not modelled
===============

The successor runs leave parts out. In ``protocol_successor`` engines always
resend, so the record passed to a thread that replaced its held request is
checked only at three threads. ``pipeline_successor`` sends loads only, so
stores, flushes, reservations, DIRTY victims, writebacks and the dirty bubble
are not in the run where a named thread can meet a second record. They are
in ``pipeline_record``, where hand-overs occur but no thread can be held by a
second record.

The second-record check ends for the recorded thread when it loses the
record. A lapse before its resend needs 63 held decisions in the bank, and
the specification bounds the recorded thread only for a resend that decides
within them. The models put no bound on how late a resend comes and reach a
lapse after ``BOUND`` holds, so that window is not checked. A store that
meets a TRANSIENT line also ends the check, as the specification lists among
the refusals without a bound. No property bounds a thread held or refused
while the record already names another successor, which the specification
also lists without a bound.

The message model has a single set, so misses in other sets, the miss
credits that other sets' traffic uses up, and the record's set compare are
not in it. The pipeline model runs the record only in one set, where the set
match is decided by the valid bit alone. The case in which the recorded
thread's miss in another set releases the record, which is then not made
again in the same decision, is modelled in the pipeline model but not
reached. In the pipeline model engines always resend a refused request
unchanged, so the record's end at a hit, a join or a flush of its thread is
checked only in the message model. The refusal of the recorded thread as busy
cannot occur in either model, because a waiting thread sends nothing. The
drain walk, which keeps reservations and their counts, the clearing after
reset and BIST, which frees the record and empties its successor, the
reserved opcode and the bank's writeback window of two decisions are not
modelled. The bounds are checked at 2 and not at 63.

Neither model checks the other residual weaknesses of the specification,
section 3.11: a thread refused while the record is valid in another set,
refusals for lack of a miss credit or writeback slot, and a reservation whose
owner never returns.
