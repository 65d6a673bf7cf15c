..
   ===========================================================================
   starvation_cases.rst : the W1 and W3 cases on release 1.0 and 1.1 RTL
   ===========================================================================

########################################################
starvation_cases: refusal bounds on release 1.0 and 1.1
########################################################

The bench's ``starvation`` run holds the directed cases of the known
weaknesses W1 and W3 (design review, section 5). In each, a victim thread
sends its request again at every RETRY while other threads repeat the
weakness's pattern, and the bench counts the victim's refusals against the
bound of release 1.1. ``+test=starve_miss`` runs the W1 cases alone and
``+test=starve_flush`` the W3 case alone.

In the W1 cases two threads miss in one set of bank 2 on lines that memory
holds back, so both ways are TRANSIENT. After each refusal of the victim, one
of the two lines is filled, its thread is answered and misses again in the
set, and the victim sends its request again 8 cycles after that answer.
The victim misses with a load in set 3C and with a store in set 3D. In the W3
case the victim's store fetches and reserves its line in bank 1, set 5A, and
is answered RETRY at replay. Two other threads then flush the line, each
sending its flush again at every RETRY, and the victim sends its store again
once the first flush is answered. The victim's request is taken again 23
cycles (W1) or 12 cycles (W3) after each refusal is answered, which keeps to
the engine rule of a bounded resend time (interface specification, section
2.4).

The bounds are those of the specification, sections 3.11 and 3.8. Once a way
of the recorded set is usable, the recorded thread allocates at its first
resend that finds a miss credit, unless 63 misses of other threads have been
held. The owner's resent store hits unless 63 flushes of other threads have
been refused and a later one has invalidated the line. In these cases memory
takes every read at once and no victim is DIRTY, so the credits and slots are
always there, and the bound allows the victim no refusal after a way became
usable (W1) or after its first replay (W3). A way counts as usable from the
answer of the other thread whose line was filled, because that answer comes
at the replay after the fill's tag write. The bench counts every RETRY of the
other threads in that time as held or refused, which is at least the true
count. A case fails with ``$error`` when the victim is refused after that
point while the count is below 63, and gives up on the victim after 64 such
refusals.

Table 1 gives the counts. On release 1.0 the victim is refused at every
resend, and each case stops at its limit of 64. On release 1.1 the other
threads' misses and flushes are refused instead, and the victim is served at
its first resend. The one refusal before a way became usable is bounded by
the fill time alone, which the specification does not bound.

.. table:: Table 1. Victim's refusals

   =========  =====================  ===========  ===========  =================  =======
   Case       Counted from           Release 1.0  Release 1.1  Others refused     Bound
                                                               (1.0 / 1.1)
   =========  =====================  ===========  ===========  =================  =======
   W1 load    first usable way       64 (limit)   0            0 / 2              0
   W1 store   first usable way       64 (limit)   0            0 / 3              0
   W3         first replay           64 (limit)   0            0 / 6              0
   =========  =====================  ===========  ===========  =================  =======

The release 1.0 run is that of the repository's RTL, release 1.1 that of the
bank change in the ECO's patch (commit ``1e61552``) applied to a copy of the
repository, with ``rtl/bank/bank_miss_record.sv`` added to the design files.
Both ran in the sign-off command's bench, whose run list now holds
``+test=starvation``::

   signoff run signoff/dcache.toml --only lock,design,bench --out build/signoff/tb_try
   signoff run signoff/dcache_bank.toml --only lock,design,bench --out build/signoff/tb_try_bank
   signoff run signoff/dcache.toml --only design,bench --out build/signoff/tb_try11
   signoff run signoff/dcache_bank.toml --only design,bench --out build/signoff/tb_try11_bank

The copy has no lock folder beside it, so its runs leave out the lock check.
On release 1.0 both levels fail the bench on ``test=starvation`` alone:

.. code-block:: text

   INFO W1 load: victim refused 1 before and 64 after a way of bank 2 set 3c was usable, other threads' misses refused 0
   INFO W1 store: victim refused 1 before and 64 after a way of bank 2 set 3d was usable, other threads' misses refused 0
   INFO W3: victim's store answered RETRY at 65 replays and refused 64 times after the first, other threads' flushes refused 0
   %Error: dcache_tb.sv:3160: Assertion failed in dcache_tb.test_starvation: 3 of the cases passed their refusal bound, ...
   FAIL  bench        16 of 17 items passed, 58 s

On release 1.1 all 12 runs pass at both levels, the other 11 as on release
1.0, with the same figures (3.658 accesses per cycle at full load, 0.883 at
a quarter load, a 9-cycle load hit):

.. code-block:: text

   INFO W1 load: victim refused 1 before and 0 after a way of bank 2 set 3c was usable, other threads' misses refused 2
   INFO W1 store: victim refused 1 before and 0 after a way of bank 2 set 3d was usable, other threads' misses refused 3
   INFO W3: victim's store answered RETRY at 1 replays and refused 0 times after the first, other threads' flushes refused 6
   PASS  bench        17 of 17 items passed, 71 s

The simulator's four-state run of the bench (``CHECK_SIM_CMD`` in
``tools/tools.mk``, with ``+test=starvation``) gave the same counts on both
releases and failed on release 1.0 only. The run takes 0.6 s of
Verilator's time on release 1.0 and 0.04 s on release 1.1, and the 12 runs
together take 12.6 s on release 1.1, within the bench's 40 s.

The reference model needed no change. It predicts ERROR for the reserved
opcode and takes OK or RETRY for every other request, a store answered RETRY
never supplies a value, and memory is compared only at a flush answered OK.
A held miss and a flush refused by a reservation change no data, as the
interface specification, section 2.2, states. The replacement run predicts
each set's outcomes, but one thread works each set there, so neither rule
can act. A scratch copy of the bench that counted the bank's record and
refused-flush decisions from inside the design showed that the random,
reset and BIST runs reach both rules on release 1.1 (about 1,000 held misses
and 9 to 24 refused flushes a run), and they pass with their values checked.
That copy is not part of the repository, because the sign-off bench may not
reach inside the design.

The figures above are those of the first two cases. The starvation run of
release 1.1's patch (commit ``1658db3``) holds five more cases, each with
its own ``+test`` name as well:

- ``record_successive``: recorders take the record in turn while thread B's
  misses keep being held (design review, finding F1). B may be refused once
  and must allocate at the next hand-over. On the first 1.1 RTL, without the
  successor (commit ``1e61552``), B was refused 20 times in 20 rounds and
  the case failed.
- ``record_lapse``: holds 1 to 63 are answered RETRY with no read, and the
  record then passes to its successor.
- ``record_next_decision``: a miss one decision after the record is freed,
  made or handed over sees the change, judged from the ports.
- ``flush_limit``: flushes 1 to 63 of other threads are refused with no
  writeback, and the 64th ends the reservation, OK on a CLEAN line and RETRY
  with a writeback on a DIRTY one.
- ``flush_consecutive``: flushes of one reserved line at consecutive
  decisions count exactly.

All seven cases pass on release 1.1's RTL in the sign-off bench of the
release runs release_3 and release_4 (17 of 17 items at the top level, 15 of
15 at the bank). The sign-off mutant check of the bank on that RTL caught 26
of 30 mutants, as in release 1.0. Of the four drawn in the new logic, one
(the record's count without a reset) changes nothing at the ports, and the
command proved it equivalent in release_3 and in the second bank run of
release_4, but left it undecided in release_4's first bank run (25 of 30,
below the bar).

Not checked here: the residual refusals that the specification leaves
unbounded (a thread held or refused while another successor is named,
refusals for lack of a miss credit or writeback slot, a store or flush that
keeps meeting a TRANSIENT line) and the naming of a thread refused for want
of a victim in the recorded set (design review, finding S1).
