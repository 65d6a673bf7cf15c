..
   ===========================================================================
   mutants_1.rst : mutant checks of both levels, before and after new tests
   ===========================================================================

##############################################
mutants_1: surviving mutants and new tests
##############################################

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The first runs, on the
ten-run testbench, missed both bars at the top level and the first at the bank
level.

.. table:: Table 1. Mutants caught

   ======================  ========  ========  =====
   Draw                    Before    After     Bar
   ======================  ========  ========  =====
   top, all modules        23 of 30  26 of 30  26
   top, control logic      13 of 20  19 of 20  14
   bank, all modules       23 of 30  26 of 30  26
   bank, control logic     17 of 20  19 of 20  14
   ======================  ========  ========  =====

Most survivors changed the LRU's victim choice, the miss queue's round-robin
order, the link table's handling of waiting threads or the ERROR_CLEAR byte
lanes, none of which the ten runs observed. The replacement run predicts hit or
miss in every set from a model of both ways and the LRU bit and checks the
order of reads at memory; the directed, ahb and mbist runs gained the cases
listed in the specification, section 12. The RTL changed twice during these
runs, so the draws before and after are not the same mutants.

The remaining survivors change nothing that the specification fixes at the
ports: the order of one port's responses from several banks (free), the March
test's data background or memory enables without a faulty SRAM, power-only
clock gate enables, and a register cleared while everything that reads it is
in reset. One bank survivor, the LRU bit of a set cleared to way 1, showed only in the
order of a drain's writebacks. The specification now fixes that order
(section 3.10), and the mbist run checks it on 80 pairs of lines after a BIST
clear; on a copy of the RTL with the mutant in place it fails with:

.. code-block:: text

   ERROR edge 25988: second MBIST: bank 0 set d0 wrote back line 780740,
   allocated second, before line 780340, allocated first

With it the bank's draw reaches 26 of 30. Coverage of lines and branches at
the top level passed at the same time (sign-off coverage check, 90% bar).
