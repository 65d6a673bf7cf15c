..
   ===========================================================================
   top_signoff_2.rst : top on the crossing RTL, ECO and sign-off
   ===========================================================================

##################################################
top_signoff_2: top on the crossing RTL, sign-off
##################################################

The top was built from synthesis to GDS on the RTL of the crossing change,
with the bank of bank_signoff_3, the clock trim of run clock_levels_1 and
the ECO of run timing_correlation_1, from clean worktrees of commits
``f486397`` (through the detailed route) and ``a75d213`` (the two ECO rounds,
the final database and GDS), at 8 threads. The routed top was then given to
the sign-off command whole, in its three modes at the slow, typical and fast
corners, with 8 threads. The report excerpt is
``signoff/reports/dcache_signoff_2.txt``.

.. code-block:: text

   placed cells                      50288
   Global route: overflow of 10 tracks, within the reserve, left to the detailed router
   Detailed route: 0 violations left, see reports/route_drc.rpt
   ECO route: 0 violations left, see reports/5_4_eco_1_drc.rpt
   ECO route: 0 violations left, see reports/5_4_eco_drc.rpt
   OPEN  slack        70 of 72 items passed, 388 s
         fail setup/func/slow_1p08V_125C: -0.42588 ns (at least 0), u_xbar.g_in[4].u_buffer.eligible_q[0][1]$_DFF_PP0_/Q to u_xbar.g_out[2].u_register.wr1_payload[89]$_DFF_P_/D; 55 of 17963 endpoints miss, by 2.884 ns in all
   FAIL  drc          3 of 4 items passed, 2330 s
         fail pending/*: nothing fails under the pending row dcache:drc: remove the row
   SIGNOFF FAIL dcache (not signed off): 26 passed; failed: gatesim, drc; open: slack, levels, record

The crossing of the L now meets: every failing endpoint is a crossbar output
register at the corner, and the closest bank input is ``u_bank3/rst_n`` with
+0.079 ns. DRC is clean, so the nine spacing faults at the banks' pin edges
of top_signoff_1 are gone with the bank's edge keep-in. Hold passes at every
corner (+0.044 ns). LVS, routing, antennas, the grid, IR drop, power,
equivalence, the RTL comparison, coverage, mutants, structure, crossings,
clocks, constraints and the outline goal (9.73 mm2 against 9.90) passed.
gatesim failed on a random start state in every test (fixed in the testbench
by commit ``3d7ec7e``, after which the gate-level runs pass 22 of 22), and
DRC failed only because its pending row was still listed.

1. Setup
========

The remaining misses run from the port buffers' eligibility flags through
the allocator's two iterations and the 8:1 write multiplexers into the
crossbar output registers. The allocator alone takes 4.1 ns of the cycle,
and the select nets from it to the multiplexers of one bank's write port
fan out to 108 bits each, across the crossbar box. Table 1 gives the three
attempts at the routed top, all timed by sign-off's own extraction.

.. table:: Table 1. Setup of the routed top, slow corner

   ===============================================  =========  =========  ==========
   Layout                                           Setup, ns  Hold, ns   Endpoints
   ===============================================  =========  =========  ==========
   top_signoff_1, frozen RTL                        -0.612     -0.0006    627
   detailed route, crossing RTL                     -0.468     n/r        146
   ECO round 1, every net routed again              -0.257     -0.0015    8
   ECO round 2, failing paths' buffers taken out    -0.426     +0.044     55
   ===============================================  =========  =========  ==========

The first round repaired setup and hold on sign-off's parasitics and routed
every net again from the new guides, since routing the touched nets alone
left 20 to 30 shorts beside bank 2's north-west corner. Its worst path
spent 3.4 ns in a string of the smallest buffers on one select net. The
second round took the 49 buffers on the failing paths out, built their nets
again and repaired: its session read +0.026 ns, but once every net was
routed again the extraction read -0.426 ns. A trial of the second round that
aimed 0.40 ns past zero did not finish its route (229 violations after 18
minutes) and was stopped. No layout repair closes the path, since the
allocator and the multiplexers fill the cycle; the open row names a
pipeline change at the corner as the fix.

2. Figures
==========

.. table:: Table 2. Figures of the routed top

   ==========================  =============  =============
   Figure                      top_signoff_1  top_signoff_2
   ==========================  =============  =============
   Setup slack, ns             -0.612         -0.426
   Hold slack, ns              -0.0006        +0.044
   DRC markers                 9              0
   Die area, mm2 (bounding)    9.34           9.73
   Cells at synthesis, top     n/r            34,044
   Cells placed, top           44,293         50,288
   Power, mW (full load)       122.98         134.97
   ==========================  =============  =============

3. Not run
==========

The record run was not made: slack is open. The levels item is open because
the bank's own run fails on its mutant bar.

4. Second run
=============

The same layout was given to the sign-off command again, whole and with 7
threads, from a clean worktree of commit ``dad43bd`` (run top_signoff_3),
with the testbench that starts with ``test_mode`` high and the pending list
without the DRC row. It ended OPEN on the items of the pending list alone:
the top's slack (-0.426 ns, as above), the levels (the bank's run is open on
its mutant bar) and the record. Gate-level simulation passed 22 of 22, and
DRC passed with no marker.

.. code-block:: text

   OPEN  slack        70 of 72 items passed, 453 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN dcache (not signed off): 28 passed; open: slack, levels, record; not applicable: frozen, rebuilt, faults
