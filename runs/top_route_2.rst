..
   ===========================================================================
   top_route_2.rst : top with the bank clock trim and a sizing ECO round
   ===========================================================================

###################################################################
top_route_2: bank clock trim in the ECO, and a sizing-only round
###################################################################

The top's setup miss of run top_signoff_2 (-0.426 ns) came out of its last
ECO round, whose session read +0.026 ns: a full round routes every net
again, and on the worst path a nand4_1 then drove 59 fF with a slew of
1.09 ns. The banks' registers also lay 0.24 to 0.33 ns before the top's
register mean at the slow corner, against the window of 0.30 ns, because
the clock tree stage trims the bank pins on estimated wires and the routed
top, with sign-off's capacitance scaling and the ECO's sized registers on
its tree, came out later than that estimate. Re-timed on sign-off's
extraction, that layout's banks lay 0.15 to 0.28 ns early after the
detailed route and 0.23 to 0.36 ns early after its two ECO rounds.

Three changes went into this build:

- The banks' timing views are written from each corner's own sign-off
  extraction (commit ``441ea45``), so the fast view no longer times the
  bank's wires with the slow corner's capacitance.
- The second ECO round sizes each bank's clock delay cells on the routed
  layout's sign-off parasitics, or adds up to three buffers ahead of them,
  before its repair (``flow/top/trim.tcl``, commit ``5c25b9a``).
- A third ECO round sizes cells on the failing paths only, repairs hold, and
  routes only the nets of the cells that it changed, so every other wire
  stays as sign-off extracted it (commit ``4532d9b``).

The top was built from synthesis with the bank of commit ``441ea45`` (bank
run bank_signoff_5) at 8 threads, first with two ECO rounds as a trial that
carried the global route's overflow on, then with the three rounds from a
clean worktree of commit ``2022076``. Every figure below is the flow's own
timing on sign-off's extraction, which equalled sign-off's to 0.1 ps in run
timing_correlation_1.

1. Global route
===============

The first global route left 7 tracks of overflow, and the route after the
hold repair on the global routes 19, beside the notch's south-west corner,
against the 10 that the flow left to the detailed router. The hold repair
there put in 2,254 buffers (2,706 in top_signoff_2's build). The trial
carried the 19 tracks on, and the detailed route ended with no violation,
so the flow now leaves up to 20 tracks to the detailed router.

2. Timing by stage
==================

Table 1 gives the worst setup (slow corner) and hold (fast corner) of the
func mode; mbist gave the same, and shift passed in every row.

.. table:: Table 1. Setup and hold by stage, ns

   =============================================  ========  =========  ======
   Stage                                          Setup     Endpoints  Hold
   =============================================  ========  =========  ======
   detailed route                                 -0.468    146        +0.025
   ECO round 2 with the trim (trial)              -0.094    4          +0.073
   ECO round 3, sizing only (commit 2022076)      +0.050    0          +0.073
   final database                                 +0.050    0          +0.073
   =============================================  ========  =========  ======

Round 2's worst path ran through weak cells on long nets (an inv_1 with
41 fF, 0.47 ns, and a buf_1 with 54 fF before the register). Round 3 sized
18 cells for setup (16 up, 2 down) and, for hold, sized 70 cells and added
293 buffers; 380 cells changed and 696 nets were routed again, with no
violation left.

3. Clock trim
=============

The trim of round 2 (``reports/5_4_eco_2_trim.rpt``) is given in Table 2.
Offsets are the time by which a bank's registers, at its pin's arrival plus
its view's max_clock_tree_path, fall before the top's register mean.

.. table:: Table 2. Bank register mean before the top's, ns

   ========  ==========  ==========  ==========  ==========  ===============================
   Bank      Before,     Before,     After,      After,      Delay cells after
             slow        fast        slow        fast
   ========  ==========  ==========  ==========  ==========  ===============================
   u_bank0   0.203       0.095       -0.005      0.004       buf_8, buf_2, buf_16
   u_bank1   0.200       0.068       -0.002      -0.004      buf_8, buf_1
   u_bank2   0.291       0.153       -0.009      0.026       buf_16, buf_1, buf_4
   u_bank3   0.202       0.065       0.011       -0.004      buf_8, buf_1
   ========  ==========  ==========  ==========  ==========  ===============================

On the final database, re-timed the same way on its own sign-off extraction,
the banks lay 0.060 to 0.074 ns early at the slow corner and 0.027 to
0.068 ns at the fast corner, the top's register mean at 3.020 ns and
1.393 ns. The project's clock-level check reads the flat hierarchy instead
of the views; its figures on this layout come with the sign-off run.

4. Not run
==========

This record holds the flow's figures only. Sign-off, DRC, LVS, flat timing
and the clock-level check of this layout are in the release run. Round 1 of
either build, and round 2 of the three-round build, were extracted for the
next round but not timed. Round 2 printed the same counts in both builds
(34 buffers taken out, 170 cells changed, 314 nets given new guides).
