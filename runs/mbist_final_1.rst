..
   ===========================================================================
   mbist_final_1.rst : memory BIST on the final netlists
   ===========================================================================

################################################
mbist_final_1: memory BIST on the final netlists
################################################

The bench's ``mbist`` run and its planted-fault run ``bist_faults`` were
simulated on the routed top netlist with the routed bank netlist in each of
its four banks, the kit's SRAM models and the kit's cell models. March C-
passed on all 16 SRAMs, and every planted fault raised its own SRAM's fail
flag and no other. The run was made on 3 threads with::

   make -f checks/mbist_final.mk mbist-final MBIST_BUILD=build/h9_mbist THREADS=3

1. Set-up
=========

The netlists are ``build/dcache/6_final.v`` (sha256 6783d3fc) and
``build/dcache_bank/6_final.v`` (sha256 84c216fe). They are read as the
top's scan shift check reads them: the kit's SRAM models in their functional
form, the kit's cell models with their timing paths off, the bank netlist
ahead of the top's, and a four-state simulation that starts from X. The
testbench wrapper ``checks/mbist_final_tb.sv`` instantiates the bench and
binds three things into the netlists: the probe testbench's BIST enable check
on each bank, fed from the SRAM pins because the netlist keeps no RTL enable
nets, the planting of faults into each SRAM model, and a report of the
banks' sticky fail flags (``bist_fail``) at the end of each March run.

The faults are forced on the kit model's write data and address lines
behind its BIST multiplexer, on the same bits as the probe testbench uses on
the RTL. The testbench is the working tree's on commit ``7b1b57a``, with the
``bist_faults`` run and the probe testbench not yet committed
(``tb/dcache_tb.sv`` of sha256 1be2b73a, ``tb/bank_bist_probe.sv`` of sha256
42dae66c).

The sign-off command's own netlist simulation (gatesim) runs each bench run
in Verilator with cells from Liberty and no delay, from three random starts
and from all ones. Its help states that a macro without a model of its own
runs from its RTL, and the top's configuration gives ``dcache_bank`` none, so
that check runs the top's netlist with RTL banks. This target runs the bank
netlists inside the top, from X only.

2. Results
==========

The ``mbist`` run starts BIST in mid-traffic with misses outstanding, then a
second time from an idle cache. Both March runs ended with all 16 flags
clear. The ``bist_faults`` run makes 16 March runs, each with a write data
bit stuck at 1 in SRAM s and an address bit stuck at 0 in SRAM s + 6 of
another bank, then a 17th run without faults. The bench checks the 16 fail
bits of each run in the TAP's MBIST register and in ``BIST_FAIL``, and the
probe counted all 136 BIST_EN changes at the SRAM pins with every enable low
on both sides. The table below gives each SRAM's flag as the banks reported
it. The 17th run ended with all flags clear.

.. table:: Table 1. Fail flag of each SRAM

   ====  ====  ======  =============  =====================  ======================  ================
   SRAM  Bank  Array   mbist, 2 runs  Data bit stuck at 1    Address bit stuck at 0  Raised elsewhere
   ====  ====  ======  =============  =====================  ======================  ================
   0     0     tag 0   clear, clear   D3 in run 1: raised    A0 in run 11: raised    none
   1     0     tag 1   clear, clear   D7 in run 2: raised    A1 in run 12: raised    none
   2     0     data 0  clear, clear   D5 in run 3: raised    A1 in run 13: raised    none
   3     0     data 1  clear, clear   D13 in run 4: raised   A2 in run 14: raised    none
   4     1     tag 0   clear, clear   D11 in run 5: raised   A2 in run 15: raised    none
   5     1     tag 1   clear, clear   D15 in run 6: raised   A3 in run 16: raised    none
   6     1     data 0  clear, clear   D21 in run 7: raised   A3 in run 1: raised     none
   7     1     data 1  clear, clear   D29 in run 8: raised   A4 in run 2: raised     none
   8     2     tag 0   clear, clear   D19 in run 9: raised   A4 in run 3: raised     none
   9     2     tag 1   clear, clear   D23 in run 10: raised  A5 in run 4: raised     none
   10    2     data 0  clear, clear   D37 in run 11: raised  A5 in run 5: raised     none
   11    2     data 1  clear, clear   D45 in run 12: raised  A6 in run 6: raised     none
   12    3     tag 0   clear, clear   D27 in run 13: raised  A6 in run 7: raised     none
   13    3     tag 1   clear, clear   D31 in run 14: raised  A7 in run 8: raised     none
   14    3     data 0  clear, clear   D53 in run 15: raised  A7 in run 9: raised     none
   15    3     data 1  clear, clear   D61 in run 16: raised  A8 in run 10: raised    none
   ====  ====  ======  =============  =====================  ======================  ================

Each March run held BIST_EN high for 7,172 ``clk_core`` cycles (61.48 us),
against the 7,168 cycles of the March test in the specification, section
7.2. The times of the two runs are given in the table below. Wall time
includes compiling the netlists.

.. table:: Table 2. Simulated and wall time

   ===============  ============  =============  =========  ===========
   Run              Result        Simulated      Wall time  March runs
   ===============  ============  =============  =========  ===========
   ``mbist``        BENCH PASS    224.416 us     7 s        2
   ``bist_faults``  BENCH PASS    1,369.071 us   22 s       17
   ===============  ============  =============  =========  ===========

3. Failed attempt
=================

A first version of the wrapper took the data bit of an earlier draft of the
probe testbench, 8b + 16w + 3 for a tag and 16b + 32w + 5 for a data SRAM.
In way 1 of banks 2 and 3 that bit lies beyond the word, so the force planted
nothing in SRAMs 9, 11, 13 and 15. The bench failed on those four runs, for
example run 10 with fail flags 8000 where 8200 was expected, and ended in
``BENCH FAIL``. The wrapper now uses the probe testbench's current bits,
8b + 4w + 3 and 16b + 8w + 5, which stay inside each word.

4. Not checked
==============

- The runs use the cells without delay and the SRAM models in their
  functional form, so they show the BIST's function on the routed netlists,
  not its timing, which the sign-off command's mbist mode covers.
- Only one start state was run (X, seed 1). Random starts and a start from
  all ones were not run on the bank netlists.
- The wrapper's fault bits are typed in from the probe testbench. A later
  change of that testbench's bits is not followed.
