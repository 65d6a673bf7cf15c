..
   ===========================================================================
   bank_route_2.rst : bank build after the root gate change, stopped
   ===========================================================================

#################################################
bank_route_2: global route one track short
#################################################

After the write ports left the root gate's enable and the gate's inputs were
budgeted to 5.0 ns, the bank was built again from synthesis. Global routing
stopped with an overflow of one track on Metal2, at the mouth of the gap
between the tag SRAMs:

.. code-block:: text

   Metal2          214410         30705           14.32%             0 /  1 /  1
   Error: grt.tcl, 63 global route overflows by 1 tracks

The overflowing gcell is (943.2, 748.8) to (950.4, 756.0) um on Metal2, at the
top of the gap beside the east tag SRAM's corner, with 15 wires on 14 tracks
(clock nets and the replay's response data among them); the same build from
a clean checkout gives the same cell. The tightest area by the router's own
measure lay lower, at (849.6, 576.0) to (878.4, 604.8) um, at 113% of what
detailed routing can fill. The flow stops on any overflow, so detailed routing was not started. Three
placements were tried: the gap's density held to 30% instead of 35%, and a
second density hold 40 um deep under the gap's lower mouth, 40 um wider on
each side. They moved the tight spot to (864, 576) and (950, 576) and left one or
two tracks short, so they were reverted. A fourth build took the 10% reserve
of Metal2 away inside the gap alone, and the router then overflowed by 69
tracks, so that was not kept either. The gap has been within one to three
tracks of its capacity in every bank build since the pin strip was set to
117 um. The next attempt is to give the gap's mouth more room in the
floorplan rather than to tune densities.
