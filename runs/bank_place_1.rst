..
   ===========================================================================
   bank_place_1.rst : first placement of the bank partition
   ===========================================================================

###################################
bank_place_1: first bank placement
###################################

The bank was floorplanned at 1,650.24 x 892.08 um with the 60 um pin strip
along the north edge, the tag SRAMs behind it 244 um apart and the data SRAMs
mirrored along the south edge. Scan flops were swapped in after the floorplan
and two chains of 1,551 flops were stitched after global placement.

.. code-block:: text

   Floorplan: cells 270650 um2, macros 492738 um2, core 1650.24 x 892.08 um (236 rows), utilisation 51.9%
   Placed: 14773 cells (3102 flops, 111 clock gates, 5794 buffers and inverters), 4 macros
   Placed: cell area 296489 um2, macro area 492738 um2, core 1472146 um2, utilisation 53.6%

The first placement had no timing repair and missed by 1.489 ns on the paths
from ``wr0_valid`` into the request queue, which fan out to 106 data bits.
Repair after placement closed them.

.. table:: Table 1. Setup at the slow corner, placed, ideal clock

   ==================  =========  =========
   Step                WNS (ns)   TNS (ns)
   ==================  =========  =========
   before repair       -0.222     -3.329
   after repair        +0.205     0.000
   ==================  =========  =========

Placement added 31% to the synthesised count, against the 5 to 10% that the
plan allowed. The growth is 554 tie cells for the SRAMs' constant pins, 530
port buffers and the repair buffers. Hold at the slow corner is -0.539 ns
(SRAM BIST inputs) and is left for the clock-tree stage. Global routing was
not run on the bank.
