..
   ===========================================================================
   bank_signoff_3.rst : bank on the crossing RTL, whole sign-off run
   ===========================================================================

###################################################
bank_signoff_3: bank on the crossing RTL, sign-off
###################################################

The bank was built from synthesis to GDS on the RTL of the crossing change
(merge ``a92fc9d``: crossbar output registers and a bypass into the tag read,
responses into landing buffers at the corner, registered credits, a reset
stage in the bank) with the floorplan of run bank_outline_1 and the scripts
of commit ``33b4002``, at 8 threads. The whole build, synthesis to the final
views, took about two minutes. The routed bank was then given to the
sign-off command whole, in its three modes at the slow, typical and fast
corners, with 6 threads, from a clean worktree of commit ``acd7781``, whose
changes after ``33b4002`` touch only the testbench and documents. The report
excerpt is ``signoff/reports/dcache_bank_signoff_3.txt``.

.. code-block:: text

   Floorplan: core 1648.32 x 907.20 um (240 rows), bank 1650.24 x 912.24 um (1505415 um2), utilisation 51.9% expected placed
   Placed: 14512 cells (2851 flops, 108 clock gates, 5651 buffers and inverters), 4 macros
   Placed: cell area 282194 um2, macro area 492738 um2, core 1495356 um2, utilisation 51.8%
   Global route: no overflow
   PASS  slack        63 of 63 items passed, 326 s
   FAIL  mutants      1 of 2 items passed, 688 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL dcache_bank (not signed off): 28 passed; failed: mutants; open: record

Setup and hold now pass in every mode and corner. The write ports arrive
from the corner's registers with 3.8 ns of the cycle left to the bank, and
no clock-gate enable of the bank takes a bank input other than ``wake``, so
the miss of bank_signoff_2 at the request queue's entry gates is gone. The
registers that drive the bank's outputs sit under their pins, and the
response leaves from the edge-7 registers into the corner's landing buffer,
so the output budgets hold too. DRC (no marker), LVS, routing, antennas, the
power grid, IR drop, equivalence, the RTL comparison, coverage, gate-level
simulation, crossings, clocks, the electrical limits, the constraints, the
exceptions and the outline goal (1,505,415 um2 within 1,470,000 to
1,545,000) passed.

1. Figures
==========

The figures below are the command's, from ``report.json``, against those of
bank_signoff_2.

.. table:: Table 1. Figures of the routed bank

   ==========================  ==============  ==============
   Figure                      bank_signoff_2  bank_signoff_3
   ==========================  ==============  ==============
   Setup slack, ns             -0.360          +0.620
   Hold slack, ns              +0.062          +0.088
   Die area, um2               1,434,700       1,505,400
   Cells at synthesis          10,446          11,139
   Cell area, um2              293,960         295,600
   Power, mW (full load)       24.27           24.13
   Accesses per cycle (bench)  3.674           3.658
   Load hit, cycles            9               9
   ==========================  ==============  ==============

2. Mutants
==========

The mutant check caught 25 of the 30 mutants of its draw, against a bar of
85%. The five survivors and their outcome are given below. Mutant 106 of the
control draw survived too, and that draw passed.

.. table:: Table 2. Survivors of the bank's mutant check

   ========  ===================================================  ===========================================
   Survivor  Mutant                                               Outcome
   ========  ===================================================  ===========================================
   0         link entry 26's next pointer, bit 1 stuck at 1 on    not observable: the hold input is taken only
             the hold input of its write multiplexer              when the entry's own fields are written, as
                                                                  its thread joins a chain as the tail, and a
                                                                  later thread that joins writes the whole
                                                                  pointer; the replay reads the tail's pointer
                                                                  only on its last step, and drops it
   1         ``answer5_way0`` never reset                         not observable: the flop is on the ungated
                                                                  clock and loads 0 from its reset inputs at
                                                                  the first edge of any reset of the
                                                                  specification's length
   9         ``landing_home`` stuck at 0 in the FIFO's busy term  holds the root gate open, power only; the
                                                                  probe bench's idle run fails on it
   14        data SRAM 0's BIST read enable stuck at 1            writes and reads in one BIST cycle; the
                                                                  probe bench's mbist run fails on it
   27        the collar's data SRAM enable stuck at 0             the data SRAMs are never tested; the probe
                                                                  bench's bist_faults run fails on it
   ========  ===================================================  ===========================================

Mutants 9, 14 and 27 were applied to scratch copies of the RTL (14 to both
data SRAMs) and run in the probe bench (``make -f checks/checks.mk
probe-bench``), which fails on each. The sign-off bench may not reach inside
the design, so these runs are outside the command, and its figure stays at
83.3%. The directed run's new link-chain case catches a write of a wrong next
pointer, but not mutant 0, whose fault is always overwritten. The bank's
mutant bar is listed as open in ``signoff/pending``.

3. Not run
==========

The record run (``--record``) was not made, because the mutant check fails.
The bank's ECO stage was not used: the routed bank met timing without it.

4. Second run
=============

The same layout was given to the sign-off command again, whole and with 5
threads, from a clean worktree of commit ``05a94fa`` (run bank_signoff_4),
with the testbench that starts with ``test_mode`` high and the mutant bar on
the pending list. It ended OPEN on the mutant bar and the record alone, with
the figures of Table 1; gate-level simulation passed 22 of 22.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 918 s
   SIGNOFF OPEN dcache_bank (not signed off): 28 passed; open: mutants, record; not applicable: frozen, rebuilt, levels, faults
