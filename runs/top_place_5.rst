..
   ===========================================================================
   top_place_5.rst : top level on the bank views with timing repair
   ===========================================================================

###############################################
top_place_5: top placement with timing repair
###############################################

This run kept top_place_2's placement settings and added setup repair after
the electrical repair, with a second detailed placement.

.. table:: Table 1. Placed top, slow corner, ideal clocks

   ================  =========  =========  ===========
   Figure            Before     After      Limit
   ================  =========  =========  ===========
   clk_core WNS      -1.14      -0.20      -0.43
   clk_core TNS      -198.0     -0.20
   recovery WNS      -0.32      met
   hclk, tck         met        met
   ================  =========  =========  ===========

The worst path runs from ``eng7_rsp_ready`` through eight gates of the
response router and about 2.5 mm of repeaters to ``u_bank3/rsp_ready``:

.. code-block:: text

   input delay                       3.90
   port wire and buffer              4.55
   response router (eight gates)     5.45
   three buf_16 repeaters, 2.5 mm    6.65   required 6.45, slack -0.199

Hold with ideal clocks is +0.23 ns at the slow corner and +0.07 ns at the fast
corner (tck). Placement is within 5% of the period. The global-route probe
still overflows (416,403: Metal2 168k, Metal3 32k, Metal4 179k, Metal5 37k),
in the corner and the band's west end on the vertical layers, and at the
band's east end where the memory pins meet the notch. The top misses six of
the bank's seven port budgets while it meets the bank's Liberty views, so the
budgets are to be split again from measured figures.

.. table:: Table 2. Top cells, banks excluded

   ====================  =======  =========  ========  ==========
   Stage                 Cells    Registers  Buffers   Area um2
   ====================  =======  =========  ========  ==========
   first synthesis       27,584   6,511      n/r       n/r
   first placement       42,462   6,511      16,726    754,117
   this run              43,263   6,511      16,402    771,913
   ====================  =======  =========  ========  ==========
