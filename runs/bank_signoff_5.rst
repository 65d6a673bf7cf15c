..
   ===========================================================================
   bank_signoff_5.rst : bank with the guarded queue read, sign-off
   ===========================================================================

##########################################################
bank_signoff_5: bank with the guarded queue read, sign-off
##########################################################

The request queue of three entries now reads zeros past its last entry
(commit ``ec243d7``), which lets the equivalence checker prove the placed
bank equal to its RTL (``tools/README.rst``, section 4). The bank was built
again from synthesis to its final views on 8 threads, and each corner's
timing view now reads that corner's own sign-off extraction (commit
``441ea45``). The routed bank was given to the sign-off command whole, with
4 threads, from a clean worktree of ``441ea45``. The report excerpt is
``signoff/reports/dcache_bank_signoff_5.txt``.

.. code-block:: text

   Placed: 14677 cells (2851 flops, 108 clock gates, 5771 buffers and inverters), 4 macros
   Placed: cell area 283143 um2, macro area 492738 um2, core 1495356 um2, utilisation 51.9%
   OPEN  mutants      1 of 2 items passed, 883 s
   SIGNOFF OPEN dcache_bank (not signed off): 28 passed; open: mutants, record

Setup (+0.185 ns, at a BIST data input of a data SRAM) and hold
(+0.090 ns) pass in every mode and corner, as do DRC, LVS, equivalence,
gate-level simulation and the outline goal. The mutant check caught 25 of
30, as in bank_signoff_3, with the same survivors.

.. table:: Table 1. Figures of the routed bank

   ==========================  ==============  ==============
   Figure                      bank_signoff_3  bank_signoff_5
   ==========================  ==============  ==============
   Setup slack, ns             +0.620          +0.185
   Hold slack, ns              +0.088          +0.090
   Cells at synthesis          11,139          11,155
   Cells placed                14,512          14,677
   Power, mW (full load)       24.13           24.61
   ==========================  ==============  ==============

The setup slack fell with the new placement of a slightly different
netlist. Its worst path now ends at a data SRAM's BIST data input from the
BIST pattern register, in mbist and func alike.

The latency run's lone-miss timing (specification, section 4.4) was added
to the bench after this run. With it, a mutant check of the bank on the same
RTL caught 26 of 30 (mutant 9, the root gate held open, answers a lone miss
at 10 edges after its first fill beat, not 11). Mutants 14 and 27 (BIST
faults on the data SRAMs) change no port of either level: the outputs of
every bank and of the top were traced in all eleven runs, 137,446 cycles
each, with and without each mutant, and were identical. The release run
(release_1) gives the bank's sign-off with that bench.
