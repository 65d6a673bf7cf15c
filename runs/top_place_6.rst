..
   ===========================================================================
   top_place_6.rst : top level with a longer setup repair
   ===========================================================================

############################################
top_place_6: setup repair run to its end
############################################

After the clock gates were held open in reset and the response-ready path was
rebuilt, a fresh synthesis and placement of the top read -0.86 ns (TNS
-106.7 ns). The worst path ran from a port buffer's eligibility register
through the allocator (3.85 ns of logic) to ``u_bank2/wr0_wdata[2]``, and its
last stages were a ``nand4_1`` driving a long wire with a 1.2 ns slew:

.. code-block:: text

   _26177_/Y (sg13g2_a221oi_1)   slew 0.684  delay 0.625   4.879
   _30741_/Y (sg13g2_nand4_1)    slew 1.208  delay 1.067   7.016
   u_bank2/wr0_wdata[2]                                    7.616  slack -0.861

This run let the setup repair work on the total negative slack too
(``-repair_tns 100``, up to 2,000 passes). Setup ended at -0.34 ns (TNS
-3.09 ns), inside the 5% limit of -0.43 ns. top_place_7 also tightened the slew
that the electrical repair aims for.
