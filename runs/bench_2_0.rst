..
   ===========================================================================
   bench_2_0.rst : the testbench on release 2.0's RTL
   ===========================================================================

##############################################
bench_2_0: the testbench on release 2.0's RTL
##############################################

Release 2.0's RTL reads revision 2 in bits 3:0 of the ID register
(0x56444302) and in the IDCODE's version field (0x2DC00A6B). The bench still
expected release 1.x's values, and the ``resets``, ``ahb`` and ``mbist`` runs
failed on the first read of either:

.. code-block:: text

   fail run/test=resets: BENCH FAIL, after: ERROR edge 1925: ID after a core reset: read of 000 gave 56444302, expected 56444301 (mask ffffffff)
   fail run/test=ahb: BENCH FAIL, after: ERROR edge 276: ID: read of 000 gave 56444302, expected 56444301 (mask ffffffff)
   fail run/test=mbist: BENCH FAIL, after: ERROR edge 446: TAP after reset: IDCODE reads 2dc00a6b

The bench now builds both values from one revision constant, with the
identity, part number and manufacturer field of the interface specification,
sections 4.2 and 5.1. The ``ahb`` run reads the ID register and scans the
IDCODE right after reset, checks the identity and part fields apart from the
revision, and fails with a message that names the revision of both when
either is not 2. The starvation run's cases now run in every bank, and three
record cases are new (specification, section 12.1). Two more cases answer
survivors of the first mutant check below: a core reset in test mode in the
``resets`` run and the case ``flush_count_links`` in the starvation run.
Each new check was run against a bad design as well as on release 2.0's RTL.

1. Bench runs
=============

Both levels ran ``signoff run signoff/NAME.toml --only lock,design,bench``
on commit ``5b6301c`` (out folders ``build/so_bench_top`` and
``build/so_bench_bank``) and again on commit ``1732fd9`` (``so_bench_top2``
and ``so_bench_bank2``). Every run passed both times, 17 of 17 items at the
top level and 15 of 15 at the bank, with 3.658 accesses per cycle at full
load, 0.883 at a quarter load and a 9-cycle load hit, as in release 1.1.
Table 1 gives each run's wall time on commit ``1732fd9`` from its log, and
the command's sum. Other jobs shared the machine, so the times are upper
figures.

.. table:: Table 1. Run times, s

   ====================  ========  ========
   Run                   dcache    bank
   ====================  ========  ========
   ``full_load``         0.89      0.99
   ``quarter_load``      0.60      0.49
   ``idle``              0.19      0.28
   ``latency``           0.68      0.78
   ``random`` seed 1     0.46      0.54
   ``random`` seed 2     0.56      0.57
   ``directed``          0.67      0.69
   ``resets``            1.37      1.31
   ``ahb``               0.21      0.21
   ``mbist``             1.83      1.86
   ``replacement``       3.88      3.98
   ``starvation``        2.36      2.51
   Sum (command)         13.42     14.16
   ====================  ========  ========

The starvation run took 0.30 s alone before the change and takes about
2.5 s now, for about 360 us of simulated time against 50 us. The runs stay
within the bench's 40 s at both levels.

2. Cases on bad designs
=======================

Each new check was run on a design that it must reject, in a scratch build
of the bench outside the repository. Table 2 gives the outcome.

.. table:: Table 2. New checks against bad designs

   ==============================  ==============================================  =================================================
   Check                           Bad design                                      Outcome
   ==============================  ==============================================  =================================================
   revision (``ahb``)              release 1.0's RTL (commit ``d0b395f``)          fails, revision 1 in the ID register and the
                                                                                   IDCODE
   starvation cases                release 2.0's top with release 1.0's bank       9 of 11 cases fail, 255 checks in all
   ``record_refused_successor``    a thread refused for want of a victim is        fails at the second hand-over: E allocates at
                                   never named                                     D+1 and C is refused at D+2
   ``record_release``              the record is released only when the            fails at the first kind, the load hit: E is
                                   recorded thread allocates in its set            held at D+1
   ``record_clearing``             the clearing leaves the record valid            fails after BIST in every bank, both misses
                                                                                   refused; the core reset still frees it
   ``flush_count_links``           top mutant 105, link entry 11's pointer of      fails in bank 2: the replay leaves the chain
                                   bank 2 written at every decision that names     and answers threads 56 and 63 on port 7,
                                   entry 11, join or not                           which have no request open
   core reset in test mode         top mutant 20, bank 1's reset stage inverted    fails: no port ready 4,000 cycles after the
   (``resets``)                    in test mode                                    reset
   ==============================  ==============================================  =================================================

On release 1.0's bank the cases ``record_successive`` and
``record_clearing`` pass, because release 1.0 keeps no record that could
hold a thread or stay valid. The three planted faults were made by editing a
scratch copy of the bank RTL, and of the three new record cases only the one
written for each fault fails on it. The two mutants were run from the
command's own mutated netlist of the top, built with the changed bench. The
message of the revision check on release 1.0:

.. code-block:: text

   ERROR edge 497: revision after reset: revision 1 in the ID register and 1 in the IDCODE, release 2.0 is revision 2

3. Mutants
==========

Both levels ran ``signoff run signoff/NAME.toml --only mutants -j 4``, first
on commit ``5b6301c`` (out folders ``build/so_mut_bank`` and
``build/so_mut_top``) and again on commit ``1732fd9`` (``so_mut_bank2`` and
``so_mut_top2``), after the two cases that answer the first top survivors.
The draw was the same in both rounds. In the second round top mutant 20 was
caught by the ``resets`` run and top mutant 105 by the ``starvation`` run,
and the other survivors stood as before. Table 3 gives the figures beside
their bars.

.. table:: Table 3. Mutant check

   ==========  ==========  ===============================  ===============================
   Level       Commit      All (bar 26 of 30, 85%)          Control (bar 14 of 20, 70%)
   ==========  ==========  ===============================  ===============================
   bank        5b6301c     26 of 30, 86.7%                  19 of 20, 95%
   bank        1732fd9     26 of 30, 86.7%                  19 of 20, 95%
   top         5b6301c     26 of 30, 86.7%                  18 of 20, 90%
   top         1732fd9     27 of 30, 90%                    19 of 20, 95%
   ==========  ==========  ===============================  ===============================

Table 4 gives every survivor of the first round, with the case that now
catches it or the reason why no port shows it.

.. table:: Table 4. Survivors

   =======  =======  ================================================  ==============================================
   Level    Mutant   Change                                            Outcome
   =======  =======  ================================================  ==============================================
   bank     0        link entry 26's next pointer, bit 1 stuck at 1    not shown at a port the specification
                     on the hold input of its write multiplexer        defines: the hold input is taken only when
                                                                       the entry's own fields are written, and a
                                                                       thread that joins after it writes the whole
                                                                       pointer
   bank     1        ``answer5_way0`` never reset                      not shown: the flop is on the ungated clock
                                                                       and loads 0 at the first edge of any reset
                                                                       of the specification's length
   bank     15       data SRAM 0's BIST read enable stuck at 1         not shown: the SRAM writes through to its
                                                                       output in March write cycles, after each
                                                                       compare has taken its read, and the
                                                                       contents and the last output are unchanged
   bank     28       the collar's data SRAM enable stuck at 0          not shown: the data SRAMs sit out the March
                                                                       test, no compare fails with fault-free
                                                                       SRAMs, and after the clearing a fill writes
                                                                       every word before it is read
   bank     108      tag output register gate held open                power only: the tag SRAMs' read port
                                                                       changes its output only at a read, and
                                                                       every read opens the gate anyway
   top      0        port 4's second accept arbiter, request bit 1     not shown: a port's request names one bank,
                     stuck at 0 in the lower-request term              so an accept arbiter never has two offers
   top      2        port 6's ``eligible_q`` never reset               not shown: the flop loads 0 in reset before
                                                                       reset ends (as in run mutants_2)
   top      20       bank 1's reset stage inverted in test mode        caught by the core reset in test mode of the
                                                                       ``resets`` run
   top      28       BIST background stuck at 1                        not shown with fault-free SRAMs: writes,
                                                                       reads and compares all use it, and the
                                                                       clearing rewrites every tag entry
   top      90       bank 1's tag output register gate held open       power only, as bank mutant 108
   top      105      bank 2's link entry 11 next pointer written       caught by ``flush_count_links``
                     whenever the decision names entry 11
   =======  =======  ================================================  ==============================================

The survivors kept as not shown were checked beyond reasoning. Scratch
builds of the bench on the command's own mutated netlists, each with a
module bound in that records every output of the block at each edge of its
clock and, at the bank level, every output of the four banks at each
``clk_core`` edge, ran all twelve runs with each survivor and without. At
the top level the records of mutants 0, 2, 28 and 90 equal the fault-free
ones in all twelve runs. At the bank level those of mutants 15, 28 and 108
do. Mutant 1 differs only at the first edge of the power-on reset, where
each bank's ``rsp_rdata`` reads all ones with ``rsp_valid`` low. Mutant 0
differs only in the ``resets`` run, in bank 2's ``rsp_port``,
``rsp_thread`` and ``rsp_status`` while ``rsp_valid`` is low, which the
interface specification, section 8, leaves undefined. The block's outputs
are the same there.

The two BIST survivors of the bank are the faults of W7 (design review,
section 5). The simulator's probe bench, which reaches inside the design
(``make -f checks/checks.mk probe-bench``), passes with the changed
testbench and fails on each fault applied to a scratch copy of the RTL: the
first in ``mbist`` and ``bist_faults`` on the SRAM port rule (``write and
read enabled in one cycle (BIST_EN 1)``), the second in ``bist_faults``,
where a planted data fault of bank 0's SRAM 0 raises no fail bit (``fail
bits 0001, expected 0041``). That bench is outside the sign-off command, so
the command's figures above stand as they are.

4. Not run
==========

No gate-level, coverage or layout check was run on release 2.0 here, and
the simulator's four-state run of the sign-off bench was not made; of that
simulator's benches only the probe bench ran. The refusals that the
specification leaves without a bound are not tested, nor is the successor's
empty state after a clearing, which no port shows, because a record made
later empties it again. The test-mode case checks the reset bypass with
``scan_en`` low only; no scan chain exists in the RTL, so shifting is left
to the project's scan shift simulation.

Three limits of the new cases were found while running them. The release
kinds of ``record_release`` that free the record pass on a bank without any
record, as release 1.0's shows, so they tell a freed record from a kept one
but not from none, which the other record cases catch. ``record_clearing``
passes there for the same reason. ``flush_count_links`` places the reserved
line in way 1 through the LRU bit that the clearing sets, so it relies on
set 70 being untouched before it in its bank, which holds in the run's
order and when the case runs alone.
