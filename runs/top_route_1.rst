..
   ===========================================================================
   top_route_1.rst : top level through clock trees, routing and the ECO
   ===========================================================================

#############################################
top_route_1: the top routed to GDS
#############################################

The top of top_place_9 was taken through its clock trees, global route,
detailed route, an ECO on extracted wires, the final database and the GDS,
with the routed bank of bank_route_3 as its partition, on 8 threads. Each
stage ran from ``make -f flow/top.mk``.

1. Clock trees
==============

The ``clk_core`` tree runs from the pin at the west strip's north end down
the strip and along the band. It delivers the top's registers at about the
banks' internal arrival, which the bank's timing view states (1.30 to
1.67 ns at the slow corner below the bank's clock pin). Table 1 gives the
latency at the top's rising-edge registers after the tree and its repair.

.. table:: Table 1. Clock latency at the top's registers, ns

   =========  ======  =========  =======  =======  =======  =======
   Clock      Corner  Registers  Min      Max      Mean     Skew
   =========  ======  =========  =======  =======  =======  =======
   clk_core   slow    6,382      3.279    3.460    3.402    0.182
   clk_core   fast    6,382      1.668    1.808    1.750    0.140
   hclk       slow    54         0.756    0.774    0.761    0.019
   tck        slow    70         0.684    0.687    0.685    0.003
   =========  ======  =========  =======  =======  =======  =======

2. Routing
==========

Global route kept back 5% of Metal2 and none of the layers above (top_place_9)
and ended 10 tracks over that reserve, which it leaves to the detailed router.
The first detailed route ended with 786 violations: 566 shorts and spacing
faults where the crossbar's wires turn round bank 2's north-west corner into
the band, and 208 shorts between the memory pins and the notch, which the
router takes for an obstruction that the pins touched. Cells at that corner
are now held to 30% density, and the memory pins keep 0.3 um off the notch's
edges. The detailed route then closed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations left, see reports/route_drc.rpt

3. ECO on extracted wires
=========================

Setup is not repaired on global routes (top_place_9). The ECO stage extracts
the routed top, reads the wires back as a SPEF, repairs slew, setup and hold,
and routes again only the nets of the cells that it added, sized or moved.
A first version read no SPEF, so its repair saw wires without delay and
reported a slack of +1.43 ns that the final extraction put at -0.36 ns; it
was replaced.

.. table:: Table 2. Flow timing of the routed top, extracted, ns

   ==========================  ============  ============
   Figure                      Before ECO    After ECO
   ==========================  ============  ============
   clk_core setup, slow        -0.937        +0.056
   clk_core hold, fast         +0.025        +0.055
   hclk setup, slow            +3.857        +3.856
   tck setup, slow             +3.050        +3.050
   cells changed               n/r           655
   nets routed again           n/r           1,196
   detailed-route violations   0             0
   slew and load violations    n/r           0
   ==========================  ============  ============

The worst path before the ECO ran from a port buffer's eligibility register
through the allocator (about 3.4 ns) and bank 2's write multiplexer, then
over a buf_2 that drove 0.25 pF with a 0.81 ns slew to bank 2's
``wr0_wdata[16]``.

4. Results and what was not checked
===================================

The GDS holds the top, the four banks from the bank's own GDS and the kit's
cells (``build/dcache/dcache.gds``). Scan shift passes through all twelve
chains of the routed netlists (17,984 flops), and 93.7% of the top's flops
and 96.6% of the bank's are behind clock gates (``checks/``). These figures
are the flow's own, with the SDC's 5% derates but its own extraction and
reports; the sign-off run of the top gives the judged figures. The stage
times at 8 threads were 18 s for the clock trees, 19 s for global route,
54 s for detailed route, and 14 minutes for the ECO and the final database,
nearly all of it the ECO's detailed route.
