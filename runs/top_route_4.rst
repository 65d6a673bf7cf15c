..
   ===========================================================================
   top_route_4.rst : release 2.0 top with spares, corner mouth widened
   ===========================================================================

###################################################################
top_route_4: release 2.0 top with its spare cells and revision ties
###################################################################

The top of run top_route_3 was built without spare cells. With the spare
groups of both levels and the revision's tie cells in, the same floorplan
stopped in the global route stage, which allows no overflow after the hold
repair. Every build below ran from synthesis to the final database on 4
threads with the routed bank of release 2.0 (with its spares, run
spares_1), and is timed by the flow on sign-off's extraction.

1. Overflow at the corner's mouth
=================================

The route after the hold repair kept 6 to 11 tracks over the reserve on
Metal2, all in the gcells beside bank 2's north-west corner at
(920, 924) um, where the crossbar's wires from the corner turn into the
band:

.. code-block:: text

   [INFO GRT-9011] Tightest area (892.8, 907.2) (921.6, 936.0) um: 130% of what detailed routing can fill
   Error: grt.tcl, 150 global route overflows by 11 tracks, see reports/grt_congestion.rpt

Eight of the eleven gcells stood in one column at x = 820.8 to 828.0 um,
from y = 885.6 to 943.2 um, with a capacity of 28 tracks against 31 in the
columns beside it. That column lies under a TopMetal1 strap just west of the
zone without rows, whose rail via stacks take three of its vertical tracks.
No spare group stood within 60 um of the zone. Moving the nearest grid
group 60 um further off, or taking the eight groups out of the crossbar,
left 9 and 6 tracks, and holding the corner's mouth box at 20% density
instead of 30% left 8. Each of these only moved demand, since the column
kept its via stacks.

2. Fix
======

The zone without rows now reaches 120 um west of the corner's edge and 80
um south of the band, where it reached 60 and 40 um. The strap column at
x = 824 um then holds no row and no rail via there. Both global routes of the stage end with
no overflow, and the tightest area falls to 121% and 122%.

.. table:: Table 1. Top with spares, before and after the wider zone

   ======================================  ==============  ==============  ==============
   Figure                                  Zone 60 x 40    Zone 120 x 40   Zone 120 x 80
   ======================================  ==============  ==============  ==============
   Overflow before / after hold repair     within / 11     none / none     none / none
   Tightest area after repair              130%            122%            121%
   Detailed-route violations, last round   not routed      0               0
   Setup, slow corner, ns                  not routed      -0.641          +0.052
   Hold, fast corner, ns                   not routed      +0.067          +0.063
   ======================================  ==============  ==============  ==============

The zone of 120 x 40 um routed with no overflow but missed setup by 0.641
ns at three endpoints after its ECO rounds, the worst from a port buffer's
eligibility register to bank 0's write payload register across the
corner. The zone of 120 x 80 um is kept. Its worst setup path runs from
port 0's eligibility register to the queue credit of bank 0, and its
worst hold path is a TAP synchronizer's second stage. The outline and
every pin equal release 1.0's, the memory pin order passes, the revision
check reads 2 and the grid stage reported no PDN-0178 warning.

3. Not run
==========

The builds were judged by the flow's timing on sign-off's extraction. The
sign-off command, DRC, LVS and IR were run on the kept build by make
signoff (run release_5).
