..
   ===========================================================================
   protocol_model_1_1.rst : Murphi models with the rules of release 1.1
   ===========================================================================

################################################
protocol_model_1_1: miss record and flush count
################################################

Release 1.1 adds the bank's miss record and the refused-flush count of a
reservation (specification, sections 3.8 and 3.11). Both Murphi models now
hold them. The bank counts to 63, which no model can reach, so the models
count to a constant ``BOUND`` of 2: the record lapses at its second held miss,
and a reservation refuses two flushes of other threads and gives way at the
third. At 2 each count still passes through a value between zero and its
end, as the bank's counts do, at a small cost in states.

The message model has one set, two ways, three threads and three lines, as
before. Engines in it may now also send another request in place of a
refused load or flush, so that the record is seen to end when its thread
leaves its miss. The pipeline model registers the record's set and thread
matches as a probe enters the tag output stage, with the update of the
probe deciding at that edge taken in, and the decision uses only the
registered matches. It also no longer forwards the entry that a probe
rewrites as it stands, since the bank does not. A record can only be made
with three threads and three tags in one set, and two sets at that size run
far past five minutes, so ``make model`` runs the pipeline model twice: at
its release sizes (two threads, two sets, two tags) and, as the record run,
at three threads, one set and three tags.

1. Runs
=======

Both targets were run on the models of commit ``efbfb35`` with rumur
2025.02.02 (Debian package) and gcc 12.4 at ``-std=gnu11 -O2 -mcx16``. The
models ran at 4 threads, and the faults at 1 thread each, four at a time.

.. code-block:: text

   make -f model/model.mk model
   make -f model/model.mk -j 4 RUMUR_THREADS=1 <the 28 Murphi fault logs of model-faults>

The throughput faults of ``model-faults`` were not run again, since the
throughput model did not change. The verifiers print:

.. code-block:: text

   protocol: 201480 states, 3362960 rules fired in 11s.
   pipeline: 1872857 states, 7616706 rules fired in 63s.
   pipeline_record: 1054954 states, 6102544 rules fired in 69s.

2. Properties
=============

Table 1 lists the properties added for release 1.1. Each is checked in both
models, except where the table says otherwise. The counters named in it
belong to the model alone, and the bank does not hold them.

.. table:: Table 1. Properties added for release 1.1

   ===============  ==========================================================  ================================
   Property         Check                                                       Message
   ===============  ==========================================================  ================================
   record bound     once a way of the recorded set has been usable, the         recorded thread refused for want
                    recorded thread's miss is not refused for want of a         of a victim after a way was freed
                    victim while the record holds
   record lapse     a held-miss counter, set to zero when the record is made,   more than BOUND misses held by
                    never passes ``BOUND``                                      one record
   record end       while the record is valid its thread is still sending its   miss record outlives the
                    miss, and in the pipeline model it is not on a chain        recorded miss
   record timing    at every probe decision the registered matches equal the    record match registered before
                    record's set and thread compared there (pipeline only)      the record changed
   flush count      a counter of refused flushes per reservation, set to zero   more than BOUND flushes refused
                    at the owner's replay, never passes ``BOUND``               by one reservation
   flush bound      a flush that invalidates a reserved line comes after        reservation ended before BOUND
                    exactly ``BOUND`` refused flushes                           flushes were refused
   ===============  ==========================================================  ================================

The owner's resent store must still find its reserved line (``reserved line
lost before its owner resent the store``). A claim now ends only at the flush
that comes after ``BOUND`` refused ones, so this check states that an owner
whose store decides before that flush hits. Ownership, data, order and
deadlock are checked as in release 1.0.

The record bound is stricter than the specification's: the recorded thread is
never refused for want of a victim after a way of its set was usable. Refusals for lack of a miss credit or a writeback slot are not
counted, as in the specification.

3. Results
==========

Every property passes at the release 1.1 rules. Table 2 compares the runs
with those of release 1.0 on the same machine.

.. table:: Table 2. State space before and after

   ================  ==========  ==========  ==========  ===========  ===========  ===========
   Model             States 1.0  States 1.1  Rules 1.0   Rules 1.1    Time 1.0, s  Time 1.1, s
   ================  ==========  ==========  ==========  ===========  ===========  ===========
   protocol          26,762      201,480     126,850     3,362,960    below 1      11
   pipeline          2,176,067   1,872,857   8,957,398   7,616,706    66           63
   pipeline_record   n/r         1,054,954   n/r         6,102,544    n/r          69
   ================  ==========  ==========  ==========  ===========  ===========  ===========

``make model`` took 2 min 46 s from an empty build folder, compilation
included, and the 28 Murphi faults 2 min 42 s. A trial copy of the message
model without the engines' replaced requests reached 39,492 states and fired
179,672 rules, so most of its growth comes from those requests. The pipeline
model lost states because a probe that changes nothing no longer fills a
forwarding register.
The release 1.0 pipeline model at three threads, two sets and three tags was
stopped after 362 s with 34.8 million states explored and about 2 million
still queued, which is why the record run has one set.

4. Faults caught
================

Each new property was seen to fail on a model with one planted fault, and
each fault is a target of ``model-faults``. Table 3 lists the faults of
release 1.1. Each failed at the listed state count with its property's
message, and the correct models pass.

.. table:: Table 3. Faults planted for release 1.1

   ========================  ====================================================  ===============  =======
   Fault                     Change                                                Property         States
   ========================  ====================================================  ===============  =======
   protocol-record-hold      misses of other threads are not held (release 1.0)    record bound     7,645
   protocol-record-lapse     the record is not freed at its last held miss         record lapse     8,031
   protocol-record-count     the held-miss count is not raised                     record lapse     8,031
   protocol-record-free      the recorded thread's other outcomes keep the record  record end       899
   protocol-flush-hold       flushes of other threads are not refused (1.0)        flush bound      456
   protocol-flush-count      the refused-flush count is not raised                 flush count      1,366
   protocol-store-count      a store of another thread clears the count            flush count      3,848
   protocol-flush-keep       a refused flush still invalidates the line            reservation      806
   pipeline-flush-hold       flushes of other threads are not refused (1.0)        flush bound      1,850
   pipeline-flush-count      the refused-flush count is not raised                 flush count      11,144
   pipeline-record-fold      the registered matches miss this edge's update        record timing    15,643
   pipeline-flush-rewrite    a refused flush is written as it stands, unforwarded  flush count      25,728
   pipeline-record-hold      misses of other threads are not held (release 1.0)    record bound     49,731
   pipeline-record-lapse     the record is not freed at its last held miss         record lapse     70,355
   pipeline-record-free      the recorded thread's other outcomes keep the record  record end       10,263
   ========================  ====================================================  ===============  =======

The last five run on the record sizes. The 13 faults of release 1.0 still
fail with their own messages. The release 1.0 rules, planted back as
``protocol-record-hold`` and ``protocol-flush-hold``, give the counterexamples
of the two weaknesses. In the first, threads 1 and 2 miss on lines 1 and 0 of
the set and thread 0's miss on line 2 makes the record. The fill of line 1
frees way 0, thread 1's next miss takes the way, and thread 0's next miss in
the set is refused again. In the second, thread 1's store miss fills and
reserves its line, and the first flush of thread 2 ends the reservation with
no flush refused.

The fold fault shows the record's timing hazard: thread 0's miss makes the
record at edge n, while thread 1's resent store, issued one edge behind it,
has its matches registered without the new record and decides at n+1 with
them. The rewrite fault shows why a refused flush needs the hit write: the
flushes of threads 2 and 0, issued at consecutive edges, decide at
consecutive edges, and the second reads the count from the SRAM without the
first one's update, so that three flushes are refused where two may be.

5. Not modelled
===============

The message model has a single set, so misses in other sets, the miss
credits that other sets' traffic uses up, and the record's set compare are
not in it. The pipeline model runs the record only in one set, where the set
match is decided by the valid bit alone. The case in which the recorded
thread's miss in another set frees the record, which is then not taken again
in the same decision, is modelled in the pipeline model but not reached. In
the pipeline model engines always resend a refused request unchanged, so the
record's end at a hit, a join or a flush of its thread is checked only in the
message model. The refusal of the recorded thread as busy cannot occur in
either model, because a waiting thread sends nothing. The drain walk, which
keeps reservations and their counts, the clearing after reset and BIST, which
frees the record, the reserved opcode and the bank's writeback window of two
decisions are not modelled. The bounds are checked at 2 and not at 63.

Neither model checks the residual weaknesses of the specification, section
3.11: a thread refused while another thread holds the record, refusals for
lack of a miss credit or writeback slot, and a reservation whose owner never
returns.
