..
   ===========================================================================
   bank_route_1.rst : first routed bank builds, pin strip and grid
   ===========================================================================

##############################################
bank_route_1: pin strip depth and grid vias
##############################################

These builds took the bank past placement for the first time: clock tree,
global route, detailed route and fill. Each was judged at global route before
detailed routing started.

.. table:: Table 1. Builds before bank_signoff_1

   ===  =============================================  ==============================================
   No.  Inputs                                         Result
   ===  =============================================  ==============================================
   1    60 um pin strip, adjustments 0.65, 0.5,        global route overflow of 3,708 tracks (Metal2
        0.15, 0.15 on Metal2 to Metal5                 1,200, Metal3 1,749, Metal4 324, Metal5 435)
                                                       at the mouth of the gap between the tag SRAMs
   2    120 um strip, adjustments 0.2, 0.15, 0.15,     31 detailed-route violations, Metal4 pins
        0.15                                           against supply via stacks on the top rail; 0
                                                       after the grid drops stacks within 0.25 um of
                                                       a signal pin; setup +0.126 ns, hold +0.054 ns
   3    new port budgets                               setup -0.946 ns; clock slew 152.9 ps on 8
                                                       pins at the typical corner, so the tree aims
                                                       at 0.23 ns
   4    whole sign-off run                             24 checks passed; test_mode unread (allowed
                                                       with a reason), setup -1.166 ns; the RTL
                                                       changed during the run
   5    two queue entries, input diodes, 117 um strip  setup -0.927 ns, hold +0.0065 ns at an SRAM
                                                       data input
   ===  =============================================  ==============================================

The strip grew from the plan's 60 um to 117 um because every wire between the
pins and the bank's middle turns into the gap between the tag SRAMs, and the
gap's mouth overflowed. The global-route reserves fell to 0.10, 0.15, 0.10 and
0.15 for the same reason, and the gap's cell density is held at 35%. The next
build, with a hold margin of 0.2 ns at global route, is bank_signoff_1.
