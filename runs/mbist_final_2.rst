..
   ===========================================================================
   mbist_final_2.rst : memory BIST on the final netlists of the crossing RTL
   ===========================================================================

###########################################################
mbist_final_2: memory BIST on the crossing RTL's netlists
###########################################################

The bench's ``mbist`` run and its planted-fault run ``bist_faults`` were
simulated as in run mbist_final_1, on the routed netlists of runs
top_signoff_2 and bank_signoff_3, with 2 threads::

   make -f checks/mbist_final.mk mbist-final MBIST_BUILD=build/mbist_final_2 THREADS=2

March C- passed on all 16 SRAMs in both runs of ``mbist``, and in each of the
16 runs of ``bist_faults`` exactly the two SRAMs with a planted fault (a
stuck data bit in SRAM n, a stuck address bit in SRAM n + 6) raised their
fail flags; the seventeenth run, with no fault, raised none. Every BIST_EN
change at the banks' SRAM pins had the enables low on both sides (16 in
``mbist``, 136 in ``bist_faults``).

.. code-block:: text

   MBIST run 1: BIST_EN high from 43551.6 to 105035.8 ns, 7172 clk_core cycles, data fault in -1, address fault in -1, fail flags 0000
   MBIST runs 2, simulated 226456.5 ns
   MBIST PASS: mbist on the final netlists
   MBIST run 1: BIST_EN high from 18001.1 to 79485.3 ns, 7172 clk_core cycles, data fault in 0, address fault in 6, fail flags 0041
   MBIST run 17: BIST_EN high from 1303758.2 to 1365242.3 ns, 7172 clk_core cycles, data fault in -1, address fault in -1, fail flags 0000
   MBIST PASS: bist_faults on the final netlists

.. table:: Table 1. Runs on the final netlists

   ===========  ====  ==============  =========  ====================================
   Run          Runs  Simulated, ns   Wall, s    Result
   ===========  ====  ==============  =========  ====================================
   mbist        2     226,456.5       7          all 16 SRAMs pass
   bist_faults  17    1,369,276.4     21         each fault raises exactly its flags
   ===========  ====  ==============  =========  ====================================

Each March run holds BIST_EN high for 7,172 cycles, 4 more than the 7,168
of the specification's count; those 4 cycles were not broken down. The runs
start from X only.
