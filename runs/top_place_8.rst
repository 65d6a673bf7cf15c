..
   ===========================================================================
   top_place_8.rst : top level on the current RTL and bank views
   ===========================================================================

##############################################
top_place_8: top placement at Q = 2
##############################################

The top was synthesised and placed from a clean checkout on the RTL with two
queue entries, the tag rewrite on every probe and the root gate fix, against
the views of the bank placed in bank_place_3, with top_place_7's settings.

.. table:: Table 1. Placed top at the slow corner, ideal clocks

   ================  ============  ============  ===========
   Figure            top_place_7   top_place_8   Limit
   ================  ============  ============  ===========
   clk_core WNS      -0.31         +0.12         -0.43
   clk_core TNS      -1.27         0.00
   before repair     -2.12         -1.87
   hold WNS          +0.23         +0.24
   placed cells      45,200        44,826
   buffers           17,827        17,367
   overflow total    428,207       441,534
   ================  ============  ============  ===========

Setup and hold are met with ideal clocks. Against the bank's port budgets the
top still takes more than its share on the write ports (7.34 ns against 7.0)
and on the reset and BIST broadcast (5.18 ns against 5.0), and meets the
others:

.. code-block:: text

   Interface      Side    Pins      Slack   Top uses   Budget     Left  Worst pin
   wr0_*          input    856      0.159      7.340     7.00   -0.340  u_bank3/wr1_wdata[51]
   rsp_ready      input      4      0.120      6.572     6.80    0.228  u_bank3/rsp_ready
   wake           input      4      2.821      4.594     5.00    0.406  u_bank3/wake
   rst_n          input     80      0.798      5.175     5.00   -0.175  u_bank3/rst_n
   rsp_valid      output   800      0.320      7.393     7.45    0.057  u_bank1/rsp_port[2]

The global route still overflows on Metal2 (182,370) and Metal4 (185,141)
around the corner, as the design review's finding I5 describes.
