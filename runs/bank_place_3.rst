..
   ===========================================================================
   bank_place_3.rst : bank placement after the root gate change
   ===========================================================================

############################################
bank_place_3: placement with the gate fix
############################################

The bank was placed from a clean checkout in the CI flow, on the RTL whose
root clock gate no longer takes the crossbar's write ports, with the gate's
other inputs budgeted to 5.0 ns.

.. code-block:: text

   Placed: 13992 cells (2887 flops, 109 clock gates, 5575 buffers and inverters), 4 macros
   Placed: cell area 279586 um2, macro area 492738 um2, core 1434719 um2, utilisation 53.8%

.. table:: Table 1. Setup at the slow corner, placed, ideal clock

   ==================  =============  =============
   Step                bank_place_2   bank_place_3
   ==================  =============  =============
   before repair       -0.765         -0.733
   after repair        -0.287         -0.167
   TNS after repair    -10.608        -1.840
   ==================  =============  =============

The floorplan and scan check passed, early sign-off passed its constraint
checks in all three modes, and the placed netlist was proved equal to the
RTL. The routed build of this placement stops at global route (bank_route_2).
