..
   ===========================================================================
   top_place_7.rst : top level with a tighter slew for electrical repair
   ===========================================================================

##############################################
top_place_7: slew limit of 0.6 ns for repair
##############################################

This run added a 0.6 ns transition limit and a 10% slew margin to the
electrical repair after placement, on top of top_place_6's setup repair, so
that the long crossbar wires are buffered before timing repair starts.

.. table:: Table 1. Placed top at the slow corner, ideal clocks

   ================  ============  ============  ===========
   Figure            top_place_6   top_place_7   Limit
   ================  ============  ============  ===========
   clk_core WNS      -0.34         -0.31         -0.43
   clk_core TNS      -3.09         -1.27
   hold WNS          n/r           +0.23
   placed cells      n/r           45,200
   buffers           n/r           17,827
   overflow total    n/r           428,207
   ================  ============  ============  ===========

The worst path is now ``eng3_rsp_ready`` to ``u_bank3/rsp_ready``. With its port
delays scaled with the period, it would need a period of 9.148 ns. Against the bank's budgets the top still uses more than
its share on the write ports (7.33 ns against 7.0) and on the registered
outputs (7.83 ns against 7.45), as the budgets' own derivation expected.

The global route still overflows on the vertical layers (Metal2 81.6% used,
176,496 overflow; Metal4 85.0%, 176,908), in the corner, the band and the
band's east end. The top is placed within the timing limit but is not
routable yet. Widening the corner to 1,250 um cut the overflow to 289,079 in
a study run and cost 0.6 ns of setup, and moving each bank's multiplexers to
the band filled the band's horizontal tracks, so neither was kept.
