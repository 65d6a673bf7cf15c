..
   ===========================================================================
   flow_cleanup_2.rst : one bank list and one clock slew aim, results unchanged
   ===========================================================================

##################################################################
flow_cleanup_2: one bank list and one clock slew aim, unchanged
##################################################################

A review of the change that led to release 1.0 found three things written
twice in the top's back end. The bank instances and their views by corner
were set in the clock tree stage and again, as literals, in the ECO's call of
the clock trim. The clock tree's slew aim of 0.23 ns at the slow corner
stood three times: in the clock tree stage and under two names in
``flow/top/trim.tcl``. The trim also tested twice in a row whether its
chosen change added a buffer, and the clock-driver sizing counted a driver
as sized even when no larger size was left to take. The bank list, the view
dictionary and the slew aim now stand once in ``flow/top/backend.tcl``, the
two tests are one, and only a driver whose size changed is counted.

The clock tree stage, the second ECO round (with the trim) and the third
(sizing only) were run with the new scripts at 8 threads, each from the
input database and sign-off parasitics of run release_2, and their outputs
compared with release_2's by ``cmp``. Table 1 gives the result.

.. table:: Table 1. Outputs against release_2

   ================  ============================================  =========
   Stage             Output                                        Identical
   ================  ============================================  =========
   Clock tree        ``5_1_cts.odb``, ``5_1_cts.def``              yes
   ECO, round 2      ``5_4_eco_2.odb``, ``5_4_eco_2.def``          yes
   ECO, round 3      ``5_4_eco.odb``, ``5_4_eco.def``              yes
   All three         60 reports, the trim and clock-slew ones too  yes
   ================  ============================================  =========

The stages after the third ECO round read only its database, which is
unchanged, and were not run again.
