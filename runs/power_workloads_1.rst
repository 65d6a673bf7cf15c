..
   ===========================================================================
   power_workloads_1.rst : power per workload, level and part
   ===========================================================================

#####################################
power_workloads_1: power per workload
#####################################

The routed top and the four routed banks were simulated in the bench's
``full_load``, ``quarter_load`` and ``idle`` runs, and power was computed from
that activity at the typical corner, and for full load also at the slow
corner. Each level is split into its SRAMs, its clock tree and its other
cells. The run was made on 3 threads with::

   make -f checks/power.mk power-table power-cases POWER_BUILD=build/h9_power \
        POWER_RUN=power_workloads_1 THREADS=3

It took 3 min 25 s of wall time, the bad-input cases included.

1. Inputs
=========

The inputs are listed in the table below. The RTL is that of commit
``7b1b57a``. The testbench is the working tree's on that commit, with the
``bist_faults`` run not yet committed (``tb/dcache_tb.sv`` of sha256
1be2b73a), which does not change the three power runs.

.. table:: Table 1. Inputs

   ==================================  ========  ======================================
   File                                sha256    Use
   ==================================  ========  ======================================
   ``build/dcache/6_final.odb``        78a9d0c2  top netlist, written with plain names
   ``build/dcache/6_final.spef``       a04c617d  top parasitics
   ``build/dcache_bank/6_final.v``     84c216fe  netlist of each of the four banks
   ``build/dcache_bank/6_final.spef``  91f02ecf  parasitics of each bank
   ==================================  ========  ======================================

Each workload's activity was dumped over 2,000 ``clk_core`` cycles (17.146 us)
from the start of the bench's own window, and each netlist run passed the
bench. The RTL runs gave 3.674 accesses per cycle under full load and 0.886
under a quarter load, the same as the netlist runs.

2. Results
==========

The table below gives the power of each workload. "Top level" is the top's
own cells, "bank" the mean of the four banks, and "block" the sum of the top
and all four banks. Every figure comes from this run.

.. table:: Table 2. Power per workload, level and part

   ============  =======  ===============  ========  ========  =============  ========  ======  ===========  =================
   Workload      Corner   Level            Cells mW  SRAMs mW  Clock tree mW  Total mW  Share   Limit        Run
   ============  =======  ===============  ========  ========  =============  ========  ======  ===========  =================
   full_load     typical  top level        21.177    0.000     3.461          24.638                         power_workloads_1
   full_load     typical  bank, mean of 4  6.218     17.060    2.331          25.609                         power_workloads_1
   full_load     typical  block            46.048    68.242    12.784         127.073   100.0%               power_workloads_1
   quarter_load  typical  top level        6.910     0.000     2.523          9.433                          power_workloads_1
   quarter_load  typical  bank, mean of 4  2.023     4.213     1.213          7.449                          power_workloads_1
   quarter_load  typical  block            15.004    16.852    7.374          39.230    30.9%   at most 40%  power_workloads_1
   idle          typical  top level        0.898     0.000     2.219          3.117                          power_workloads_1
   idle          typical  bank, mean of 4  0.003     0.001     0.002          0.006                          power_workloads_1
   idle          typical  block            0.911     0.004     2.227          3.142     2.5%    at most 15%  power_workloads_1
   full_load     slow     top level        17.228    0.000     2.733          19.961                         power_workloads_1
   full_load     slow     bank, mean of 4  5.191     14.159    1.835          21.184                         power_workloads_1
   full_load     slow     block            37.991    56.636    10.071         104.698                        power_workloads_1
   ============  =======  ===============  ========  ========  =============  ========  ======  ===========  =================

The four banks spread from 24.900 to 26.254 mW under full load at the
typical corner, from 6.941 to 7.844 mW under a quarter load, and from 20.598
to 21.718 mW under full load at the slow corner. The share check printed::

   PASS: power shares: idle 2.5% (at most 15%), quarter load 30.9% (at most 40%)

The block totals of the typical corner equal those of the earlier power check
on the top of run top_route_1 to 0.1 mW.

3. Method
=========

The clock tree of a level is every cell whose outputs all lie in the clock
network: clock buffers, inverters and the clock gates. The flops' own clock
pin power is counted with the cells. The power engine's Clock group also
takes the cells without an output (fill, tap and decap cells), which the
split counts with the other cells. Their Liberty gives them no power, and
they add 0.000 mW in every workload. The session fails unless the levels'
SRAM, clock tree and cell parts add up to the engine's Macro, Clock and cell
groups within 0.1%.

The slow corner uses the kit's 1.08 V, 125 C Liberty of the cells and the
SRAMs on the full-load activity of the typical run. The SRAM access energies
are then 55.88 pJ for a data read and 21.95 pJ for a tag read, against 68.90
and 26.01 pJ at the typical corner, so full load falls from 127.1 to 104.7 mW,
while leakage rises from 0.03 to 0.15 mW. Both levels keep their single
extraction of the final layout, made with the platform's extraction rules at
their one corner, so the slow figure has no slow-corner parasitics.

4. Findings
===========

The SRAMs take 68.2 mW under full load, against the specification's estimate
of 72 mW in section 10.4, because each bank accepts 0.91 to 0.93 requests per
cycle in this workload rather than one.

Under a quarter load the banks' clock trees take 1.21 mW each, 52% of their
full-load figure. Section 10.4 of the specification assumes that the root
gates are then nearly always open and the bank trees run at full rate. The
measured figure suggests that the root gates are open about half the time in
this workload, which leaves the quarter-load share 9.1 points below its
limit.

5. Not checked
==============

- The split into parts has been seen to fail only through its table (case
  ``power_table_level_raised``, a bank's cells raised by 1 mW). The check
  inside the power session, that the parts match the engine's groups, has not
  been seen to fail on a bad input.
- The activity comes from a zero-delay netlist simulation, so glitch power is
  not included.
- Idle and quarter-load power were not computed at the slow corner.
