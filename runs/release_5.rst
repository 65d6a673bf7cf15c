..
   ===========================================================================
   release_5.rst : release 2.0, make signoff from a clean checkout
   ===========================================================================

###############################################################
release_5: release 2.0, make signoff from a clean checkout
###############################################################

``make signoff SIGNOFF_OPTIONS=--record`` ran from a fresh clone of commit
``3e6f8a7`` into an empty build folder, from 08:42 to 10:32 UTC (110
minutes), on 4 threads, with CI beside it for its first hour. It laid out
both levels of release 2.0 from the sources, signed off both, and ran the
project's checks and the hand-off. make ended with status 2, because the
gate-level simulation with delays failed (section 3). Every other step
passed. The bank's sign-off ran twice, because the top's target still
called it (mended in commit ``0500e03``), and passed both times.

Every layout equals the builds of runs spares_1 and top_route_4 byte for
byte: the bank's final DEF (sha256 ``34f1dfd5``) and the top's final DEF
(``3933c0c1``).

The pictures ``doc/images/dcache_routed.png`` and
``doc/images/dcache_bank_routed_2_0.png`` were drawn by the flow's picture
steps from these final DEFs.

Two earlier attempts did not reach a verdict. A first clean run with
``SIGNOFF_OPTIONS="--record --release"`` stopped at the bank's sign-off,
because the command refuses to record in a release run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It was stopped during the top's layout. A sign-off of the bank in the
working build, on the same layout, failed its mutant bar (25 of 30, bar 26
of 30) because the record's count without a reset was left undecided, and
its record check, because runs/signoff.csv still held release 1.0's
figures. Both checks passed in this run.

1. Sign-off
===========

Both levels pass in their three modes at the slow, typical and fast
corners:

.. code-block:: text

   SIGNOFF PASS dcache_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcache: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``signoff run --release`` then ran on the same build, each level into a
folder of its own:

.. code-block:: text

   SIGNOFF PASS dcache_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dcache: 30 passed; not applicable: lock, frozen, rebuilt, faults

The excerpts are ``signoff/reports/dcache_bank_release_5.txt``,
``signoff/reports/dcache_release_5.txt`` and
``signoff/reports/release_bars_release_5.txt``. The bank's mutant check
caught 26 of 30 (and 19 of 20 in control). The record's count without a
reset, which release_4 and one trial run of this session left undecided,
was proved equivalent here. Table 1 gives the command's figures beside
release 1.0's.

.. table:: Table 1. Figures of the routed levels, release 2.0 and release 1.0

   ==========================  ==============  ==============  ==============  ==============
   Figure                      bank 2.0        bank 1.0        top 2.0         top 1.0
   ==========================  ==============  ==============  ==============  ==============
   Setup slack, slow, ns       +0.327          +0.185          +0.052          +0.048
   Hold slack, fast, ns        +0.059          +0.090          +0.063          +0.072
   Clock insertion, slow, ns   1.464           n/r             3.402           3.020
   Die area, um2               1,517,891       1,505,415       9,728,726       9,728,726
   Utilization, %              53.0            52.97           73.3            n/r
   Cells as placed             16,684          16,137          59,192          58,765
   Power, mW (full load)       24.03           24.61           135.13          136.28
   Mutants, all / control      86.7% / 95%     86.7%           90.0% / 95%     pass
   Lines / branches covered    100% / 100%     100% / 100%     99.5% / 96.6%   n/r
   ==========================  ==============  ==============  ==============  ==============

2. Checks of the project
========================

The project's checks passed on these layouts, and each check's bad
inputs were rejected:

.. table:: Table 2. Project checks, release 2.0

   ===============================================  ====================================
   Check                                            Result
   ===============================================  ====================================
   Floorplan and scan, placed and final bank        pass, 53.0% final against 52%
   Spares, bank / top                               308 and 1,120 cells, 1.96% / 1.98%,
                                                    largest distance 323.0 / 280.6 um
   Revision of the routed top                       revision 2, as the RTL
   Clock gating, bank / top                         96.3% / 93.9%, with spare flops
                                                    94.8% / 92.1%
   Reset (four-state run), probe bench, scan shift  pass, every chain of both levels
   Power shares, typical corner                     full load 134.7 mW, quarter 35.9%,
                                                    idle 5.0%
   IR drop of both levels, worst rail               0.944% (VSS), limit 1.6%
   Flat timing, worst over modes and corners        setup +0.051 ns, hold +0.059 ns
   Clock levels, bank registers before top mean     0.076 to 0.105 ns (slow corner)
   TopMetal2 spacing                                no fault
   March C- on the routed netlists                  16 SRAMs pass, planted faults found
   Memory pin order, pins and outline               equal to release 1.0's
   ===============================================  ====================================

3. Gate-level simulation with delays
====================================

Every run of both corners failed. The scan runs' bench counted the spare
flops among the chained ones:

.. code-block:: text

   SCAN: 2882 flops on the chains, 2926 in the netlist
   GATE FAIL: scan_bank at the slow corner

The count now leaves the spares out, as the scan shift check does (commit
``d4a8792``). Every run also failed on its annotation: 9 of the top's
138,049 SDF wires were not applied at either corner, where the check
allowed the one wire found on the first top of release 2.0, and at the slow
corner one of the bank's 55,713 timing checks was not applied and one
instance was annotated in part. The simulator names neither, and the cause
was not found in this run. The item stood in ``signoff/pending``.

This section first said that the traffic and BIST runs ended with their
bench's pass line and no violation outside the resets. That was wrong for
the slow ``ahb`` run, which ended in the bench's failure line on the ports
in a core reset and had 20 setup violations outside the resets, at a
synchroniser's first stage. Run gate_delays_2 gives the causes of all of
these.

4. Not run
==========

The stricter antenna deck was not run on the merged GDS. Release 2.0 is not
declared, because make signoff did not end with status 0.
