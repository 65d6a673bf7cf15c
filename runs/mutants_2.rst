..
   ===========================================================================
   mutants_2.rst : survivors of the top's mutant check on the frozen RTL
   ===========================================================================

###############################################
mutants_2: survivors on the frozen RTL
###############################################

The top's whole sign-off run (top_signoff_1) passed the mutant bar with five
survivors in its draw. Each was worked out from the specification against
what the bench can see at the ports, and applied by hand to a scratch copy of
the RTL to confirm it.

.. table:: Table 1. Survivors and their outcome

   ========  ==================================================  ==========================================
   Survivor  Mutant                                              Outcome
   ========  ==================================================  ==========================================
   2         port 6's ``eligible_q`` never reset                 not observable: with the clock running in
                                                                 reset the flop loads 0 before reset ends;
                                                                 it shows only with a reset shorter than
                                                                 the specification's minimum
   3         response router pointer of port 6, bit 3 inverted   caught by the new directed case
                                                                 ``case_response_share``
   23        BIST data background stuck at 1                     not observable with fault-free SRAMs:
                                                                 writes, reads and compares all use it
   28        bank 2's tag SRAM enable on the upper half          not observable: the March runs on the
                                                                 other half with the same order and result
   90        bank 1's tag output register gate always open       changes quarter-load power only
   ========  ==================================================  ==========================================

The new case sends port 6 loads that hit in bank 3 from 24 threads with
``rsp_ready`` at 30%, so that bank 3's response FIFO stays full, and then one
load each to banks 0, 1 and 2 on port 6; each must be answered within 3,000
cycles, a margin of the bench's own. On the RTL they are answered within
about 190 cycles. With survivor 3 in place:

.. code-block:: text

   ERROR edge 12453: load of bank 0 on port 6 behind bank 3: no response within 3000 cycles

The top's mutant check then passed 27 of 30 mutants over all modules and 19
of 20 in control logic (run with ``-j 4``), and the bench still gives 3.674
accesses per cycle and a nine-cycle load hit. Survivors 23 and 28 would need
a faulty SRAM model, which the bench does not have; no project check sees
them, and they stay listed here as weaknesses of the bench.
