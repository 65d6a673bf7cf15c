..
   ===========================================================================
   bank_route_3.rst : bank routed after the tag SRAMs were moved
   ===========================================================================

##################################################
bank_route_3: tag SRAMs moved for the gap's mouths
##################################################

The bank was built from synthesis on the RTL of commit ``4ba4ce6``, the RTL
that stopped one Metal2 track short in bank_route_2. The floorplan, power
grid and global-route stage were changed as described below. The build then
went through clock tree, global and detailed routing, fill, the final
database, GDS, the routed netlist, the abstract and the three timing views.
Its whole sign-off run is bank_signoff_2.

1. Cause
========

The gcell of bank_route_2, (943.2, 748.8) to (950.4, 756.0) um, holds no
cell, no row and no supply via. It lies in the keep-out above the gap, and
the east tag SRAM's upper west corner (947.04, 753.11) lies inside it, so
3.4 of its 7.2 um are blocked on Metal1 to Metal3 below that corner. The
router still gives it 14 Metal2 tracks, which is what a free gcell has after
the 10% reserve, and it carried 15 wires, clock nets and response data among
them, all running down the gap's east side.

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:14 usage:15 congestion:1
     bbox = (943.2000, 748.8000) - (950.4000, 756.0000) on Layer -

The traffic through the gap is lopsided. Of the 418 nets that join the pin
strip to the bank's middle band, 220 have their strip ends east of the gap,
where the clock, BIST, status and memory pins lie (from x = 900 um), and 160
of these also end east of the gap in the middle band. With the east tag SRAM
0.37 um from the east edge, all of them turned into the gap beside its
corner. The first route's guides used about half of the gap's vertical
capacity, but up to 13 wires a gcell column on each vertical layer beside
the east SRAM, against at most 6 in the gap's middle.

Two further things took tracks at the mouths. Each TopMetal1 strap fed the
rails through via stacks five cuts wide, whose 1.93 um pads close six Metal2
and six Metal4 tracks at every rail that the strap feeds. One VDD strap
(x = 943.9 to 946.1 um) runs down the column of the overflowing gcell and
through the strip above it. And the global-route stage repaired hold with a
0.2 ns margin on every endpoint. In build 8 of Table 2, 2,742 endpoints lay
under that margin: 1,763 scan data pins, 500 plain data pins and only 185
SRAM inputs, the ones that the margin is for. The 2,097 buffers that it
added land in the logic below the gap, where the area under the lower mouth
(860 to 940 um by 560 to 606 um) was already at 79% cell density, and the
route after the repair overflowed again there.

2. Changes
==========

The changes below were kept. Each one is set in ``flow/bank/settings.tcl``.

.. table:: Table 1. Changes to the floorplan and flow

   ============  =======================================  ======================================  =======================================
   Item          Change                                   Setting                                 Reason
   ============  =======================================  ======================================  =======================================
   East channel  east tag SRAM at x = 921.6 um, 25.81 um  ``east_channel_um`` 24.0, snapped to    a routing channel for the nets between
                 off the east edge                        a gcell line                            the east end of the strip and the east
                                                                                                  half of the middle band
   Tag row       tag SRAMs' lower (pin) edges at          ``pin_strip_um`` 113.2,                 no gcell along the gap's lower mouth is
                 y = 619.2 um, strip 113.23 um            ``gcell_um`` 7.2                        cut by the SRAMs' pin edge
   Rail vias     two cuts across the strap in each        ``rail_via_columns`` 2                  three of the six tracks that each stack
                 rail-to-TopMetal1 via                                                            closed on Metal2 and Metal4 are free
   Hold margin   0.10 ns on every endpoint at global      ``hold_margin_ns`` 0.10,                the extra margin reaches the SRAM
                 route, SRAM clock pins at 0.15 ns of     ``sram_route_hold_uncertainty_ns``      inputs alone, and hold repair added 215
                 hold uncertainty                         0.15                                    buffers instead of about 2,100
   ============  =======================================  ======================================  =======================================

The gap between the tag SRAMs narrowed from 244.21 to 218.77 um. The
bank's outline, its 52% utilisation and the pin edge are unchanged, and the
floorplan check passes (strip 113.23 um, keep-outs, orientations, pin side).
The SRAM clock pins' uncertainty is set in the global-route stage alone,
and every later stage reads the constraints afresh.

3. Builds at global route
=========================

Each build below tested one of the causes above, on the same netlist, and
was judged at global route. The overflow is that of the first full route,
and of the route after hold repair where the first was clean.

.. table:: Table 2. Builds at global route

   ===  ==========================================  ===========  ================================
   No.  Inputs against bank_route_2                 Overflow     Overflowing gcell, um
   ===  ==========================================  ===========  ================================
   1    none (bank_route_2 again)                   1            (943.2, 748.8), Metal2
   2    east tag SRAM edge and tag row's upper      2            (914.4, 604.8) and (936.0, 763.2)
        edge on gcell lines, x = 943.2 um
   3    two-cut rail vias                           2            (914.4, 604.8) and (943.2, 748.8)
   4    east channel 18.6 um                        1            (921.6, 612.0)
   5    east channel 25.8 um                        1            (914.4, 612.0)
   6    builds 2 and 3                              1            (914.4, 590.4)
   7    builds 3 and 4                              1            (921.6, 612.0)
   8    builds 3 and 5                              0, then 3    (914.4, 612.0) and (892.8, 597.6)
   9    build 5, SRAM-only hold margin              1            (914.4, 612.0)
   10   build 8, SRAM-only hold margin              0, then 1    (914.4, 612.0)
   11   build 10, tag pin edge at y = 612.0         0, then 1    (914.4, 763.2)
   12   build 10, tag pin edge at y = 619.2         0, then 0    none (kept)
   13   build 12 with five-cut rail vias            1            (892.8, 612.0)
   14   build 12 with the 0.2 ns hold margin        0, then 1    (914.4, 604.8)
   ===  ==========================================  ===========  ================================

Builds 8 and 14 added 2,097 and 2,372 hold buffers at global route, builds
10 to 12 between 215 and 499. Builds 13 and 14 show that the kept build
needs both the two-cut vias and the SRAM-only margin. Every build ended
within three tracks of capacity, so the gap's mouths are still close to
full (section 5).

4. Results
==========

The kept build routed with no overflow in either full route and with no
violation in detailed routing.

.. code-block:: text

   Total          1128791        183765           16.28%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (864.0, 576.0) (892.8, 604.8) um: 112% of what detailed routing can fill; 0.3% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The figures of the two builds are compared below. Times are the flow's own,
in ns at the slow corner for setup and at the fast corner for hold. The
routed figures use the final stage's extraction.

.. table:: Table 3. Before and after

   ==================================  ==============  ==============
   Figure                              bank_route_2    bank_route_3
   ==================================  ==============  ==============
   Tag SRAM origins, um                (0, 616.14),    (0, 619.2),
                                       (947.04,        (921.6, 619.2)
                                       616.14)
   Gap between the tag SRAMs, um       244.21          218.77
   Channel east of the east tag, um    0.37            25.81
   Pin strip, um                       116.29          113.23
   Derated Metal2 to Metal5 tracks     1,007,839       1,007,396
   Setup after placement repair        -0.167          -0.135
   Setup after the clock tree          -0.368          -0.381
   Hold buffers at global route        not reached     215
   Overflow, first and second route    1, not run      0, 0
   Detailed-route violations           not run         0
   Setup, routed, extracted            not run         -0.338
   Hold, routed, extracted             not run         +0.061
   Placed cells                        13,992          14,007
   Cell area after placement, um2      279,586         279,833
   ==================================  ==============  ==============

Every setup miss of the routed bank is a port path: the crossbar's
``wr0_valid`` to the request queue's entry clock gates (-0.338 ns) and data
registers, ``rsp_ready`` to the response FIFO's entry gates and counters,
and the registered outputs ``wb_data``, ``rsp_rdata``, ``bist_fail`` and
``evt_*``. bank_signoff_2 gives the sign-off figures.

5. Open points
==============

- The gap's mouths remain within a track or two of full. Every build in
  Table 2 overflowed by one to three tracks or routed clean, and the kept
  build's tightest area, under the gap's lower mouth, is at 112% of what
  detailed routing fills with ease. A change of netlist can overflow again.
- The strip is now 113.23 um deep and the gap 218.77 um wide, with a
  channel of 25.81 um beside the east tag SRAM. The specification
  (section 9.2) still gives the strip as 117 um deep and does not describe
  the channel.
- The west tag SRAM's gap-side edge (x = 702.83 um) still lies inside a
  gcell. The gap's west side was not crowded, and taking that SRAM off the
  west edge would have narrowed the gap further.
- The two-cut rail vias raise the grid's resistance. The static drop read
  0.33% in bank_signoff_2 against 0.40% in bank_signoff_1, and current
  density in the vias is not judged.
- The routed picture ``doc/images/dcache_bank_routed.png`` was drawn from
  this build's final DEF by ``flow/bank/picture.tcl`` with
  ``PICTURE_STAGE=6_final PICTURE_WIDTH=700``.
