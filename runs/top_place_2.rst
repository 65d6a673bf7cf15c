..
   ===========================================================================
   top_place_2.rst : top level on the real bank views, no repair
   ===========================================================================

##############################################
top_place_2: top placement on the bank views
##############################################

The top was placed on the placed bank's abstract and slow Liberty view, with
the bank's issue decision registered at the corner, and still without timing
repair.

.. code-block:: text

   clk_core  WNS -1.14 ns  TNS -196.0 ns   recovery WNS -0.32 ns
   First placement: 42,462 cells (16,726 buffers), cell area 754,117 um2
   Overflow: 426,981 (Metal2 172k, Metal3 33k, Metal4 182k, Metal5 37k)

The recovery miss came from the reset net, built as a chain of about 50
buffers that reached the writeback queue 8.3 ns after the clock. The cells
after synthesis carry their unit's name only on registers, so 19,124 gates
(188,000 um2) belong to no unit. They settled in the band's west end while
their registers stayed in the corner. top_place_3 and top_place_4 tried to
hold them, and top_place_5 added timing repair to this run's settings.
