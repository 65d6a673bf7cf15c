..
   ===========================================================================
   top_route_3.rst : release 2.0 top on the released outline, final database
   ===========================================================================

#####################################################################
top_route_3: release 2.0 top on the released outline, rows and routes
#####################################################################

The top of release 2.0 was built from synthesis to the final database with
the routed bank of release 2.0 (919.80 um high, against 912.24 um in release
1.0), on 4 threads, from the worktree of each commit named below. Every
timing figure is the flow's own timing on sign-off's extraction.

1. Outline
==========

The floorplan derived the die from the bank's height, so the taller bank
grew the die to 4,233.12 x 2,313.36 um and moved the notch to
(3,430.08, 1,391.04), the west engine pins up by 7.56 um and the west taps
by 40 um. The die and notch are now fixed at release 1.0's figures
(4,233.12 x 2,298.24 um, notch from (3,430.08, 1,383.48)), the west pins
keep their released span, and the band takes the 446.04 um that the two
bank rows leave (commit ``1d59455``). The outline, pin and tap tables of
the integration notes, written from the grid stage's DEF by
``checks/integration_tables.tcl``, then equal release 1.0's but for the
four bank sites. On the grown die they differed in 114 lines.

2. Rows off the straps
======================

The grid stage of the grown die reported three unstrapped Metal1 channels:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1720.3200, 1379.4800) - (1729.9200, 2309.8000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (2562.7200, 3.5600) - (2572.3200, 933.8800) on Metal1 for nets: VSS
   [WARNING PDN-0253] Removing 245 slivers of rows that no strap of full width can reach, with 0 cells on them.

They lie in the two plain channels between banks, whose 20-site row pieces
no VSS TopMetal1 strap crosses, and a 20-site piece stayed at the south end
of the channel between banks 0 and 1. The floorplan now removes every row
piece that no strap of VDD or of VSS crosses, from the rows and the strap
figures, and the grid stage stops on any PDN-0178 warning (commit
``43dab29``). Run on the grown die's floorplan, the new grid stage stopped:

.. code-block:: text

   pdn: unstrapped: Remaining channel (1720.3200, 1379.4800) - (1729.9200, 2309.8000) on Metal1 for nets: VSS
   Error: pdn.tcl, 65 pdn: 3 Metal1 channels left unstrapped (PDN-0178)

On the released outline the floorplan removed 491 row pieces, and after the
changes of section 3, which leave the channel between banks 2 and 3 too
narrow for rows, 246 pieces (4,920 sites) in the channel between banks 0
and 1. The grid stage then reported no PDN-0178 and no PDN-0253 warning.

3. Global route
===============

Every global route of this record overflowed in the gcells along bank 2's
west edge beside its north-west corner, where the crossbar's wires from the
corner turn into the band, except where Table 1 says otherwise. The
congestion reports gave one or two tracks over the reserve on each such
gcell edge, most of them in the columns that a TopMetal1 strap crosses,
whose rail via stacks cut the vertical capacity from 29 to 25 or 26 tracks.
Table 1 gives the global routes before and after the hold repair of the
global route stage for each floorplan that was tried. The tightest area is
the router's own estimate of what the detailed router can fill.

.. table:: Table 1. Global route of the top, tracks over the reserve

   ====================================================  =======  =======  ========
   Floorplan                                             Before   After    Tightest
                                                         repair   repair   area
   ====================================================  =======  =======  ========
   die grown with the bank (flow before these changes)   13       16       143%
   released outline, rows off the straps removed         2        6        139%
   pin edges on gcell lines, memory strip without rows   4        8        142%
   bank 2 one gcell east                                 2        3        139%
   bank 2 two gcells east                                3        1        135%
   bank 2 one gcell east, density box 80 um taller       9        23       129%
   no rows in the corner's mouth                         1        0        137%
   bank 2 one gcell east, no rows in the mouth           0        0        139%
   bank 2 two gcells east, no rows in the mouth          0        1        132%
   the same, one cut column in the rail vias (kept)      0        0        130%
   ====================================================  =======  =======  ========

On the grown die the route after the repair also kept a track in the gcell
that holds the read request pins beside the notch's south-west corner,
which the released outline no longer showed. Bank 2 stands two gcells east
of the corner's edge, so the channel between banks 2 and 3 is 5.76 um wide,
no rows stand in the corner's mouth, and the rail vias take one cut column,
which added 33,242 tracks (1%) to the router's resources (commits
``557d308``, ``20f8271``). The route stage then stops on any overflow
after the repair, which it did once on the two-gcell floorplan with two
cuts:

.. code-block:: text

   Error: grt.tcl, 150 global route overflows by 1 tracks, see reports/grt_congestion.rpt

4. Detailed route of the ECO rounds
===================================

The route stage's detailed route ended with no violation on every
floorplan. The ECO's full rounds did not. They routed every net again from
the guides of the incremental update, and stopped after two to five rounds
with violations where more nets met than there were tracks, over the
crossbar box and the corner's mouth:

.. code-block:: text

   ECO route: 4105 violations left, see reports/5_4_eco_1_drc.rpt     (grown die)
   ECO route: 7002 violations left, see reports/5_4_eco_1_drc.rpt     (bank 2 one gcell east, no rows in the mouth)
   ECO route: 7484 violations left, see reports/5_4_eco_2_drc.rpt     (the same, second round)

A full round now routes as the route stage does: a new global route with
the same reserve, which must end with no overflow, then a whole detailed
route from its guides (commit ``075600f``). On the one-gcell floorplan that
route kept one track at the mouth after the round's hold repair (715 hold
buffers), and the flow stopped. On the kept floorplan the
first round's global route ended with no overflow and its detailed route
with no violation. The second round now routes only the nets that it
changed (section 5), and did so with no violation.

5. Timing and clock insertion
=============================

Table 2 gives the final database's figures beside release 1.0's, first
with the second ECO round routing every net again (commit ``a6af936``),
then with that round routing only the nets that it changed (commit
``3b9adec``), the layout that is kept. Release 1.0's setup and hold are
sign-off's (run release_2), its clock insertion the flow's on the final
database's sign-off extraction (run top_route_2). The mbist mode gave the
same figures as func. In the kept layout shift met setup by 2.969 ns at
the slow corner and hold by 0.053 ns at the fast one. The clock figures
come from ``make -f flow/top.mk clock-trees``.

.. table:: Table 2. Final top, release 1.0 against this run

   =========================================  ============  ============  ============
   Figure                                     Release 1.0   Full rounds   Kept
   =========================================  ============  ============  ============
   Setup, slow corner, ns                     +0.048        +0.034        +0.068
   Hold, fast corner, ns                      +0.072        +0.061        +0.053
   Setup, fast corner, ns                     not recorded  +2.815        +2.695
   Hold, slow corner, ns                      not recorded  +0.220        +0.221
   Register clock mean, slow corner, ns       3.020         3.224         3.257
   Register clock mean, fast corner, ns       1.393         1.454         1.469
   Register clock spread, slow, ns            not recorded  3.042-3.479   3.067-3.391
   Bank registers before the top's, slow, ns  0.060-0.074   -0.028-0.020  -0.015-0.037
   Global route overflow after repair         19 tracks     none          none
   Detailed-route violations, last round      0             0             0
   PDN-0178 warnings                          not recorded  0             0
   Cells as placed                            not recorded  50,226        50,226
   =========================================  ============  ============  ============

With full rounds the ECO read -0.731 ns before the first round's repair,
+0.001 ns before the second and -0.146 ns before the third, which sized 92
cells and left +0.010 ns in its session. The worst path at the slow corner
then ran from port 2's eligibility flags through the allocator into the
payload register of bank 3's write multiplexer:

.. code-block:: text

   func   slow   setup      0.0336        0      0.000  u_xbar.g_out[3].u_register.wr1_payload[63]$_DFF_P_/D <- u_xbar.g_in[2].u_buffer.eligible_q[0][3]$_DFF_PP0_/Q

The second round's full reroute had cost 0.168 ns against that round's
own session (+0.022 to -0.146 ns). Ten buf_1 and buf_2 in series on the grant into the second
multiplexer took 2.7 ns of it, strung by the earlier repairs, and its
launch clock arrived at 3.469 ns through a buf_1 leaf while its capture
clock arrived at 3.096 ns behind the register's clock gate, of which the
common path gave back 0.254 ns. The full reroute was the cause that this
layout could remove. It served to clear the shorts that the touched nets
left beside bank 2's north-west corner, and with the mouth widened the
second round's 270 touched nets routed with no violation. The third round
then began at +0.032 ns and sized 31 cells, and the kept layout's worst
path is:

.. code-block:: text

   func   slow   setup      0.0677        0      0.000  u_xbar.g_out[0].u_register.wr1_payload[60]$_DFF_P_/D <- u_xbar.g_in[3].u_buffer.eligible_q[2][0]$_DFF_PP0_/Q

Three other changes were tried on the full-round layout and taken back.
With the second round taking out the buffers of every path under 0.05 ns
of slack (47 buffers), its repair ended at -0.926 ns and the third round at
-0.872 ns. A fourth sizing round changed 16 cells and left the worst path
at +0.034 ns. A tree built to a skew bound of 0.08 ns in place of 0.15 ns
raised the clock tree stage's register mean from 2.825 to 3.292 ns, and
its third ECO round ended at -0.525 ns in its session; it was stopped
before its final timing.

Hold at the fast corner meets by 0.053 ns, 0.019 ns less than in release
1.0, with the ECO's hold margin of 0.03 ns. The clock insertion at the
slow corner rose from 3.020 to 3.257 ns, and the registers spread over
0.324 ns where the clock tree stage estimated 0.159 ns. The top's tree
follows the banks, whose pins see the clock at 1.71 to 1.78 ns and whose
views add 1.49 to 1.51 ns. The cause of the rise was not traced.

6. Flow changes that keep results
=================================

The repeated helpers of the top's back end were folded (commit
``8499353``). On the released outline the clock tree stage gave the same
DEF with the folded scripts as with the earlier ones (sha256 ``ee92133a``),
and moving the global route procedure into the shared set-up left the
global route stage's DEF as it was (sha256 ``c37466f8``). On the layout of the grown die, the folded route stage
gave the same DEF as the earlier one (sha256 ``7dde0972``), and the folded
second ECO round, stopped before its reroute, wrote the same trim report,
repaired timing reports and input hold list as the earlier round, with the
same counts (9 buffers taken out, 456 cells changed, 762 nets given new
guides). Its full reroute now starts from a new global route (section 4),
so the rest of that round was not compared. Every signal net with a wire
in that layout has a cell pin, so unrouting the nets of every cell takes
off exactly the wires that the earlier loop took off. The ECO rounds
repeat exactly: the third round of the full-round layout, run again as a
fourth round's input, gave the same DEF (sha256 ``c429c924``), and the
first round, run again with the second round's new setting, gave the same
DEF (sha256 ``38ae1336``).

The clock tree stage left banks 0 and 3 without a delay buffer, because
none brought their offsets nearer zero, and the ECO's bank clock trim then
stopped with an error. The trim now adds a buffer ahead of such a bank's
clock pin (commit ``6a0e5d3``), and it did so for both banks in this build.

7. Checks of the sign-off command
=================================

Twelve of the sign-off command's checks were run on the kept layout in two
partial runs (``--only placement,macros,grid,routing,antenna,slack`` and
``--only corners,parasitics,clocks,electrical,sdc,constrained``), each
with its own output folder. All twelve passed, and sign-off's own slack
equalled the flow's:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 214 s
   PASS  slack        72 of 72 items passed, 120 s
   PASS  clocks       33 of 33 items passed, 566 s
   figures: ... setup_slack_ns=0.067668 hold_slack_ns=0.052956

8. Not run
==========

A partial run is no sign-off. DRC, LVS, power, static IR drop and the
function, equivalence and crossing checks were not run, and the top's GDS
was not built. The single-cut rail vias and the 5.76 um channel between
banks 2 and 3 are therefore not judged by the kit's deck, and the grid's
drop is not measured. Flat timing, the clock-level check and the typical
corner were not run. The pin order of the final DEF passes ``make -f
checks/handoff.mk pin-order``, and the integration notes' tables written
from it equal release 1.0's but for the bank sites. The memory strip
without rows and the banks' pin edges on gcell lines (Table 1) were tried
at global route only and left out. The flow before these changes was
stopped in its second ECO round, so it gives no final figures.
