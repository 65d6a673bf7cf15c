..
   ===========================================================================
   bank_place_2.rst : bank placement at Q = 2 on the new port budgets
   ===========================================================================

##########################################
bank_place_2: Q = 2, budgets split again
##########################################

The bank was placed again from a clean build (the CI flow) after the request
queue went to two entries and the port budgets were split again from the
measured arrivals. The write ports now arrive at 7.0 ns instead of 5.6 ns, so
the bank keeps 1.3 ns for them instead of 2.7 ns.

.. code-block:: text

   Placed: 13924 cells (2887 flops, 109 clock gates, 5444 buffers and inverters), 4 macros
   Placed: cell area 278095 um2, macro area 492738 um2, core 1434719 um2, utilisation 53.7%

.. table:: Table 1. Setup at the slow corner, placed, ideal clock

   ==================  =============  =============
   Step                bank_place_1   bank_place_2
   ==================  =============  =============
   before repair       -0.222         -0.765
   after repair        +0.205         -0.287
   TNS after repair    0.000          -10.608
   ==================  =============  =============

The miss is inside 5% of the period and sits on the write ports and the
registered outputs, the two interfaces whose budgets split an excess that
neither side can remove (specification, section 10.7). The floorplan and scan
check passed, and the placed netlist was proved equal to the RTL.
