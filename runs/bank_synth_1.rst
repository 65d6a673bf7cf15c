..
   ===========================================================================
   bank_synth_1.rst : first synthesis of the bank partition
   ===========================================================================

#####################################
bank_synth_1: first bank synthesis
#####################################

The first synthesis of ``dcache_bank`` at full size, with Q = 4 request queue
entries and eight response FIFO entries, ran at the slow corner with the two
SRAM Liberty views and the technology LEF for wire estimates.

.. code-block:: text

   11239 cells, 3102 of them registers, area 718264.2; the clock of 8.57 ns
   is missed by 0.007 ns, by an estimate of the layout
   the latest path runs from u_fill.fill_ready$_DFF_PN0_/Q to fill_ready

The count is about 25% below the plan's estimate of 15,000 cells for a bank.
There are 111 clock gates, and 96.7% of the flops sit behind a gate below the
root gate. The estimate's latest path ends at a registered output, where the
estimate counts the clock tree's depth against the output budget. Placement
(bank_place_1) closed it.
