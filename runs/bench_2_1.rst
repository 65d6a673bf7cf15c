..
   ===========================================================================
   bench_2_1.rst : release 2.1's bench cases on its RTL
   ===========================================================================

###############################################
bench_2_1: release 2.1's bench cases on its RTL
###############################################

The bench was written for release 2.1 from the specification (sections
3.8 and 7.4) by another engineer than the RTL's, and run by the sign-off
command's bench and mutant checks on the release 2.1 RTL at both levels,
each in a folder of its own, at 4 threads.

Release 2.0's bench on the release 2.1 RTL failed 4 of 17 items: ``resets``,
``ahb`` and ``mbist`` on the revision field, and ``starvation`` on
``flush_limit`` (DIRTY) and ``flush_consecutive``, whose counts the raise of
other probes now changes. The bench now expects revision 3, and those two
cases expect the release 2.1 counts (62 refused flushes after another
thread's store hit, and 59 with the four load hits between flushes, the
reserved opcode's raise being lost to the next flush through the rewrite
path). Six cases were added to ``+test=starvation``, each run in every bank
and each also alone under its own ``+test`` name. The counts below were the
same in all four banks.

.. table:: Table 1. Release 2.1 cases

   ====================  ================================================================  ===================================
   Case                  What it checks                                                    Measured
   ====================  ================================================================  ===================================
   abandon_misses        the owner never resends; misses of other threads alone end the    64 refused, then allocated; bursts
                         reservation, one at a time and in bursts of 40 at consecutive     182 writes, then allocated with one
                         decisions; the DIRTY line's writeback and reload                  writeback
   abandon_flushes       flushes and misses in turn, one at a time and in bursts of 12     63 refused (31 flushes); bursts 118
                                                                                           (59 flushes)
   abandon_both_ways     both ways of a set reserved by owners that stay away; each        64, then 63
                         owner's store after its end
   abandon_transient     a reserved line beside a TRANSIENT one with the LRU bit on it,    70 refused with no raise; then 0 and
                         then after the fill with a load or a store at the chain head      62, or 64 and 62
   abandon_record        the miss record in the set while the reservation ends             65 refused or held, then the recorded
                                                                                           thread allocated
   abandon_owner         the owner's store decided in the last cycle of its window         hit; then hit, or miss, RETRY at
                         (D + 62); after the end with the line kept and with it replaced   replay and hit
   ====================  ================================================================  ===================================

``bench21_top`` gave ``PASS bench 17 of 17 items`` and ``bench21_bank``
``PASS bench 15 of 15 items``, with 3.658 accesses per cycle at full load,
0.883 at quarter load and a 9-cycle load hit. The starvation run takes 4.95
s, and its watchdog was raised from 0.9 to 1.5 ms of simulated time.

Each new check was seen to fail on a scratch copy: on release 2.0's RTL
(the revision, every case that waits for an end, the memory-data check), with
the reservation ended at count 62 (every exact count), with the burst bound
set to 100, with the rewrite on the victim way and refused flushes raised
twice, and with the end of a reservation marking the line CLEAN (no
writeback). None of these copies is kept.

.. table:: Table 2. Mutants, release 2.1's draw

   =====  ================  ==================  ====================
   Level  All (bar 85%)     Control (bar 70%)   Survivors
   =====  ================  ==================  ====================
   bank   26 of 30, 86.7%   19 of 20, 95%       0, 1, 15, 29, 108
   top    27 of 30, 90%     19 of 20, 95%       0, 2, 28, 90
   =====  ================  ==================  ====================

The survivors are release 2.0's known ones (design review, W7 and W15). No
drawn mutant fell in the new count logic, so the draw says nothing about
it, and the planted faults above are the only evidence that the cases
catch faults there. Not covered: raises from a busy thread's probe, a DIRTY
flush without a free writeback slot, a flush miss on the reserved LRU way,
held misses in bursts, and the owner's store one cycle after its window.
