..
   ===========================================================================
   bank_signoff_1.rst : first whole sign-off run of the routed bank
   ===========================================================================

#############################################
bank_signoff_1: routed bank, whole sign-off
#############################################

The bank was taken through its clock tree, global and detailed routing, fill
and GDS on the RTL of commit 9bfaf39 (two queue entries) and the port budgets
of commit bc11443, and the sign-off command ran every check on it. The full
report excerpt is ``signoff/reports/dcache_bank_signoff_1.txt``.

.. code-block:: text

   FAIL  slack        57 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.93546 ns, wr0_valid to u_root_gate.u_cell/GATE;
              329 of 9491 endpoints miss, by 63.96 ns in all
         fail output_setup/func/slow_1p08V_125C: -0.25463 ns, evt_fill_error
   FAIL  mutants      23 of 30 caught
   ERROR record       runs/signoff.csv has no row for dcache_bank
   SIGNOFF FAIL dcache_bank (not signed off): 26 passed; failed: mutants, slack, record

DRC, LVS, routing (no router marker), antennas, the power grid, IR drop,
equivalence, the RTL comparison, coverage, gate-level simulation, crossings,
clocks and the electrical limits all passed.

.. table:: Table 1. Figures of the routed bank

   ========================  ============  ===========
   Figure                    Measured      Limit
   ========================  ============  ===========
   setup, slow corner        -0.935 ns     0
   setup, typical corner     -0.098 ns     0
   hold, fast corner         +0.044 ns     0
   hold, slow corner         +0.380 ns     0
   clock skew                0.231 ns
   clock slew, typical       146.3 ps      150 ps
   clock latency             1.437 ns
   IR drop                   0.40%         0.6%
   power, full load          24.5 mW
   cell area                 314,490 um2
   ========================  ============  ===========

The worst setup path ends at the root clock gate. Its enable took the
crossbar's write ports, which arrive at 7.0 ns, and the gate's clock pin sits
about 1.44 ns ahead of the mean register clock, so no layout could meet it.
The write ports were taken out of the enable (``wake`` is high in every cycle
the crossbar writes, which an assertion now holds) and the enable's other
inputs were budgeted to 5.0 ns. The output misses are the registered outputs
whose budget splits an excess that neither level can remove (specification,
section 10.7). bank_route_2 is the next build.
