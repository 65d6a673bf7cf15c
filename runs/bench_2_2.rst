..
   ===========================================================================
   bench_2_2.rst : STATUS, register crossing and TAP cases on the mend
   ===========================================================================

###################################################################
bench_2_2: STATUS, register crossing and TAP cases on the mend
###################################################################

The top-level bench gained four cases for three faults of release 2.1's RTL
(commit ``09eaba9``). STATUS read core ready through the drain of a BIST run,
a core reset or ``hresetn`` that met a core register read corrupted its
result, and a capture of the MBIST register could read busy and done both low
at a run's end. The cases were written from the interface specification
(sections 2.1, 4, 5.2 and 6, Tables 10, 13, 15 and 16), apart from the
RTL's design. The bench already has the twelve runs that sign-off allows,
so the cases sit in the ``mbist`` and ``resets`` runs. Three of them also
run alone under their own ``+test`` name, and status_ready_bist runs inside
mbist_capture_end. The bank partition's sign-off bench is the same testbench,
so it runs the cases too.

1. Cases
========

Table 1 gives each case, its run, the rule that it checks and its input.

.. table:: Table 1. New cases

   ===================  ======  ====================  ===============================================================
   Case                 Run     Rule                  Input and check
   ===================  ======  ====================  ===============================================================
   status_ready_bist    mbist   Table 10, bit 0;      STATUS read back to back through the second BIST run and the
                                section 2.1           first run of mbist_capture_end. Bit 0 may read 1 only if a
                                                      port was ready at some ``clk_core`` edge of the read, and 0
                                                      only if every port was closed at one.
   mbist_capture_end    mbist   section 5.2,          BIST runs from an idle cache. The MBIST register is captured
                                Table 13              every seven ``tck`` cycles (three bits shifted, Update-DR
                                                      straight to Select-DR-Scan), from 10 to 16 cycles after the
                                                      start's Update-DR. Every capture until done is read must show
                                                      busy 1 and done 0, or busy 0 and done 1.
   core_reset_read      resets  Table 16              Counter 1 of bank 0 at 1 after one load miss. A core reset of
                                                      8 ``clk_core`` cycles falls at a random point of each of 12
                                                      half ``hclk`` cycles from 1 to 10 ``clk_core`` cycles after the
                                                      edge that takes the read's address. The read must end with
                                                      ERROR or with 1.
   ahb_reset_read       resets  Table 15              Fill error bits of all four banks set. ``hresetn`` is asserted
                                                      for 8 ``hclk`` cycles in each eighth of the first four cycles
                                                      of a counter read (32 times), while the bus drives a word write
                                                      of all ones to ERROR_CLEAR with ``hsel`` low and IDLE. STATUS
                                                      read in the first cycle after the release must keep the bits.
   ===================  ======  ====================  ===============================================================

The first start of mbist_capture_end is scanned from the first third of a
``clk_core`` cycle and each later one within 0.25 ns of the same phase, so
the runs end within 0.01 ``tck`` cycle of one another (1925.91 to 1925.92
cycles after the Update-DR, at the rise of ``req_ready``), and a given ``tck`` edge stands at the same place against the end in every
run. The first run captures from 10 cycles on. The edges that matter run
from the last one before the end (1925) to the last one before the earliest
capture that read done, and each later run is aimed at the first of them
that no run has captured yet. On the mended RTL done is first read at edge
1930, so six runs capture every edge from 1925 to 1929. Seven runs would
capture every edge, and the case never takes more. It fails when the ends
spread over more than 0.1 ``tck`` cycle.

2. Release 2.1's RTL
====================

``signoff run signoff/dcache.toml --only bench`` on commit ``65652ec`` (out
folder ``build/signoff/bench_present``) passed 15 of 17 items, and failed the
``resets`` and ``mbist`` runs. Each case failed, with these lines among
others:

.. code-block:: text

   ERROR edge 8493: core_reset_read: core reset 45.9 ns after the address phase of a read of 104, which held 1:
      outcome 0, data 00000000; it must end with ERROR or with the value before the reset (interface, Table 16)
   ERROR edge 11284: ahb_reset_read: hresetn 17.5/8 hclk cycles into a read of counter 0 of bank 1, then STATUS
      00000001 (outcome 0); hresetn keeps the fill error bits, and a read is no ERROR_CLEAR write (interface, Table 15)
   ERROR edge 18173: status_ready_bist, second MBIST: STATUS reads 00000003, core ready, while no port accepted
      requests (interface, Table 10 bit 0 and section 2.1)
   ERROR edge 36989: mbist_capture_end, run 0: capture 1928 tck cycles after the start's Update-DR reads start 0
      busy 0 done 0; from 10 cycles on busy 1 done 0 until the run ends, then busy 0 done 1 (interface, section 5.2)

Table 2 counts the failures.

.. table:: Table 2. Failures on release 2.1's RTL

   ===================  ====================================================================
   Case                 Failures
   ===================  ====================================================================
   status_ready_bist    148 of 789 reads in the second BIST run and 128 of 764 in the idle
                        run read 0x00000003 while every port was closed
   mbist_capture_end    the capture at edge 1928 of the first run, the third ``tck`` edge
                        after the end; five runs in all, done first read at edge 1929
   core_reset_read      3 of 12 reads ended OKAY with 0, for resets 45.9 to 57.1 ns
                        after the address edge, and 5 with ERROR
   ahb_reset_read       3 of 32 resets, 17.5 to 19.5 eighths of a cycle into the read, left
                        every fill error bit cleared
   ===================  ====================================================================

The four-state simulator's probe bench (``make -f checks/checks.mk
probe-bench``) stopped at its ``resets`` run, where core_reset_read failed
at 4 of its 12 resets and ahb_reset_read at 6 of its 32.

3. Mended RTL
=============

The mend of commit ``dabf26c`` was run from a scratch copy of commit
``65652ec`` with the ``rtl/`` of commit ``dabf26c``. ``signoff run signoff/dcache.toml --only bench``
passed 17 of 17 items and ``signoff run signoff/dcache_bank.toml --only
bench`` passed 15 of 15, with 3.658 accesses per cycle at full load, 0.883 at a
quarter load and a 9-cycle load hit, as before. The probe bench passed all
five of its runs. core_reset_read ended five of its twelve reads with ERROR
and the rest with 1, and ahb_reset_read kept every bit at all 32 times. The
TAP's view of busy and done now changes two ``tck`` cycles later than on
release 2.1's RTL (done first read at edge 1930 against 1929), and no case
that was already in the bench needed a change for it.

4. Run times
============

Table 3 gives the simulated time and the wall time of the two runs that
changed, and the sign-off command's sum over the twelve runs, on the mended
RTL. The before columns are the bench of commit ``09eaba9``. Other jobs
shared the machine, and one run's wall time varied by up to a factor of two
between repeats. The wall times of the two runs are medians of eight repeats
of the sign-off command's own run commands, taken in turn with the bench
before and after.

.. table:: Table 3. Run times on the mended RTL

   ======================================  ===========  ===========  ===========  ===========
   Figure                                  dcache       dcache       bank         bank
                                           before       after        before       after
   ======================================  ===========  ===========  ===========  ===========
   ``mbist`` simulated, us                 237          721          237          721
   ``resets`` simulated, us                179          230          179          230
   ``mbist`` wall time, s (median of 8)    2.54         7.23         n/r          n/r
   ``resets`` wall time, s (median of 8)   2.37         3.29         n/r          n/r
   Sum of the twelve runs, s (sign-off)    27.86        28.68        30.41        30.44
   ======================================  ===========  ===========  ===========  ===========

Each BIST run of mbist_capture_end simulates about 80 us. On release 2.1's
RTL the sign-off command summed 31.32 s for the bench before the change and
25.75 s after it, with five capture runs there. Three repeats of all twelve
runs, before and after in turn, gave 31.6, 23.4 and 19.1 s before and 26.8,
27.6 and 28.8 s after, so the load on the machine moves the sum by more than
the change does. The medians put the change at about 4.7 s in ``mbist`` and
0.9 s in ``resets``, 5.6 s in all. Added to the highest sum before (31.3 s),
that gives about 36.9 s, within the bench's 40 s. The bank's runs were not
repeated.

5. Checks seen to fail
======================

The checks that guard the cases were each run once on a bad input, in
scratch copies of the bench and RTL outside the repository, in the four-state
simulator. Table 4 gives the outcome.

.. table:: Table 4. Guards on bad inputs

   ===========================================  ======================================================
   Bad input                                    Outcome
   ===========================================  ======================================================
   starts not aligned to ``clk_core``, 0 to 2   fails: the runs end over 0.21 ``tck`` cycles
   idle cycles instead
   STATUS watched only after each run           fails: no STATUS read in the run showed core ready low
   capture loop cut to 10 captures              fails: done not read in 10 captures
   mended TAP with done taken into its view     fails in the fifth run: capture 1929 cycles after the
   a cycle before busy                          Update-DR reads busy 1 done 1
   ===========================================  ======================================================

6. Not covered
==============

- status_ready_bist judges only runs from an idle cache. Under traffic
  ``req_ready`` also falls when the responses back up (section 2.4), so bit
  0 is not compared in the first BIST run of ``mbist``.
- mbist_capture_end starts every run at one phase of ``clk_core`` against
  ``tck``, so every run also ends at nearly one phase. A view that goes
  wrong only when the end falls at another phase against ``tck`` is not
  looked for. Before the end, the edges 13 + 7k cycles after the Update-DR
  are captured in no run on the mended RTL.
- The capture loop shifts three bits, so its Update-DR writes the start bit
  from the captured fail bit of bank 0's way 0 tag SRAM (section 5.2). After
  a run that fails there, such a capture requests a new run. The case
  checks the fail bits after each run and would fail, but test software
  with a short capture loop must mind this rule.
- core_reset_read cuts only reads of counter 1 of bank 0, at one random
  point in each half ``hclk`` cycle. Writes to ERROR_CLEAR and the other core
  registers are not cut by a core reset here.
- ahb_reset_read cuts only word reads of counter 0. Whether an ERROR_CLEAR
  write in progress takes effect is free and is not judged, and the offer of
  a write with ``hsel`` high in reset stays with the older ``hresetn`` case.
- The gate-level runs, coverage and the mutant check were not rerun. They
  repeat every run, so the longer ``mbist`` run costs them the same share.

7. Gate-level runs with delays
==============================

The first version of mbist_capture_end let each start fall anywhere in the
first third of a ``clk_core`` cycle, and took up to eight ``tck`` cycles to
find one. In the gate-level ``mbist`` run with the routed netlists' delays
at the slow corner (``make -f checks/gate_delays.mk gate-run-mbist-slow``),
one start fell 2.56 ns after a ``clk_core`` edge, where another at 2.22 ns
did not, and the start's synchroniser took it a cycle later. That run ended
0.21 ``tck`` cycle after the others, and the case failed its own guard::

   ERROR edge 83362: mbist_capture_end: the runs end over 0.21 tck cycles, so their captures need not meet each tck edge around the end

Each later start now waits, up to 400 ``tck`` cycles, for a phase within
0.25 ns of the first start's. The gate-level ``mbist`` runs then passed at
both corners, with every start 0.66 to 0.89 ns after a ``clk_core`` edge and
the ends within 0.01 ``tck`` cycle, and the case's checks are unchanged.
