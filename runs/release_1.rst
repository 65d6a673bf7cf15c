..
   ===========================================================================
   release_1.rst : first make signoff from a clean checkout
   ===========================================================================

#####################################################
release_1: make signoff from a clean checkout, first
#####################################################

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran from a fresh clone
of commit ``a0be145`` into an empty build folder, from 17:59 to 19:03 UTC
(63 minutes). It built the bank and the top from synthesis to GDS, ran the
sign-off command at both levels in their three modes at the slow, typical
and fast corners, and then the project's checks on the routed design. The
layout stages printed the same counts as the build of run top_route_2 (the
same global route overflow, the same cells and nets in each ECO round).

.. code-block:: text

   SIGNOFF PASS dcache_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  clocks       30 of 33 items passed, 465 s
         fail slew/func/typ_1p20V_25C: 162.74 ps (at most 150), u_xbar.g_in[1].u_buffer.valid_q[0]$_DFF_PP0_/CLK; 5 of 8307 pins over
   SIGNOFF FAIL dcache (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The bank passed every item, its mutant check included (26 of 30 caught with
the lone-miss timing of the latency run), and its figures were written to
``runs/signoff.csv``. The top passed setup (+0.050 ns), hold (+0.072 ns),
DRC, LVS, antennas, IR drop, power, equivalence, gate-level simulation,
mutants, crossings, the levels item and the outline goal, and failed only
the clock slew at the typical corner on five register clock pins. They hang
on one leaf buffer (``clkbuf_leaf_53_clk_core``, sg13g2_buf_2) that drives
five registers spread over 200 um, at 0.269 ns at the slow corner, where
the clock tree stage aims at 0.23 ns. The routed wires of that leaf are
longer than the tree stage's estimate.

The fix sizes each clock driver of registers whose pins pass the tree's aim
at the slow corner, in the sizing ECO round (commit ``acc0f64``). On the
layout of top_route_2 it sized that one buffer to sg13g2_buf_4 (0.154 ns),
and the round then read setup +0.048 ns and hold +0.073 ns.

The project's checks that ran passed: clock gating (96.2% bank, 93.9% top),
X propagation, the probe bench, scan shift through every chain of both
levels, each check's bad cases, and memory BIST on the routed netlists
(March C- on all 16 SRAMs, and each planted data and address fault raising
only its own SRAM's fail flag, 17 runs, 1,369 us simulated). The power,
IR-share, flat-timing, clock-level and TopMetal2 checks did not run, since
make takes them after the top's sign-off, which failed. The run was made
again on the fixed commit as release_2.
