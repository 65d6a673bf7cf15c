..
   ===========================================================================
   bank_signoff_2.rst : whole sign-off run of the rebuilt bank
   ===========================================================================

############################################
bank_signoff_2: routed bank, whole sign-off
############################################

The routed bank of bank_route_3 (RTL of commit ``4ba4ce6``) was given to
the sign-off command whole, in its three modes at the slow, typical and fast
corners, with 8 cores. It ended open on two items, both on the pending list,
and passed every other check. The report excerpt is
``signoff/reports/dcache_bank_signoff_2.txt``.

.. code-block:: text

   OPEN  slack        59 of 63 items passed, 158 s
         fail setup/func/slow_1p08V_125C: -0.36047 ns (at least 0), wr0_valid to u_queue.g_entry[0].u_gate.u_cell/GATE; 234 of 9491 endpoints miss, by 18.74 ns in all
         fail output_setup/func/slow_1p08V_125C: -0.15147 ns (at least 0), u_data_path.wb_data[37]$_DFF_PN0_/Q to wb_data[37]; 19 of 203 endpoints miss, by 1.277 ns in all
         fail setup/mbist/slow_1p08V_125C: -0.36047 ns (at least 0), wr0_valid to u_queue.g_entry[0].u_gate.u_cell/GATE; 234 of 9491 endpoints miss, by 18.74 ns in all
         fail output_setup/mbist/slow_1p08V_125C: -0.15147 ns (at least 0), u_data_path.wb_data[37]$_DFF_PN0_/Q to wb_data[37]; 19 of 203 endpoints miss, by 1.277 ns in all
   OPEN  record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dcache_bank: run once with --record, and commit it
   SIGNOFF OPEN dcache_bank (not signed off): 27 passed; open: slack, record; not applicable: frozen, rebuilt, levels, goals, faults

DRC (862 rules, no marker), LVS, routing (no router marker, open or short),
antennas, the power grid, IR drop, equivalence with the synthesised netlist,
the RTL comparison, coverage, mutants, gate-level simulation, crossings,
clocks, the electrical limits, the constraints and the exceptions passed.

1. Figures
==========

The figures below are the command's, from ``report.json``, against those of
bank_signoff_1.

.. table:: Table 1. Figures of the routed bank

   ==========================  ==============  ==============  ==========
   Figure                      bank_signoff_1  bank_signoff_2  Limit
   ==========================  ==============  ==============  ==========
   Setup, slow corner          -0.935 ns       -0.360 ns       0
   Setup, typical corner       -0.098 ns       +0.238 ns       0
   Output setup, slow corner   -0.255 ns       -0.151 ns       0
   Hold, fast corner           +0.044 ns       +0.062 ns       0
   Hold, slow corner           +0.380 ns       +0.170 ns       0
   Clock skew                  0.231 ns        0.336 ns
   Port skew                   not recorded    0.182 ns        0.5 ns
   Clock slew, typical         146.3 ps        144.0 ps        150 ps
   Clock latency               1.437 ns        1.730 ns
   IR drop (VSS)               0.40%           0.33%           0.6%
   Power, full load            24.5 mW         24.27 mW
   Cell area                   314,490 um2     293,960 um2
   Utilisation                 not recorded    54.8%
   Wire length                 1.318 m         1.321 m
   Router violations, DRC      0, 0            0, 0
   Mutants caught              76.7%           86.7%           85%
   ==========================  ==============  ==============  ==========

2. Failing paths
================

Every path that misses setup is a port path. They were grouped with the
flow's timer on the command's slow-corner parasitics, which reads the worst
path 35 ps below the command (-0.395 ns, 273 endpoints).

.. table:: Table 2. Setup misses at the slow corner by group

   ==========================================================  =========  ========
   Paths                                                       Endpoints  Worst ns
   ==========================================================  =========  ========
   ``wr0_valid`` to the request queue's entry clock gates      2          -0.395
   ``rsp_ready`` to the response FIFO's entry clock gates      7          -0.276
   ``wr0_valid`` to the queue's count and write index          3          -0.252
   ``wb_data`` registers to their outputs                      13         -0.216
   ``wr0_valid`` to the queue's entry data registers           212        -0.197
   ``rsp_ready`` to the FIFO's counters, credits and indexes   11         -0.186
   ``rsp_ready`` to the FIFO's head clock gate                 1          -0.159
   ``rsp_rdata``, ``rsp_port``, ``rsp_thread`` to outputs      16         -0.152
   ``bist_fail`` and ``evt_*`` registers to their outputs      7          -0.132
   ``bist_clear`` to the root clock gate                       1          -0.015
   ==========================================================  =========  ========

The entry clock gates of the queue and of the response FIFO take their
enables from ``wr0_valid`` and ``rsp_ready``, and their clock pins sit
0.7 ns ahead of the registers' mean clock arrival, from which the port
budgets count. These are the crossbar write ports, the response pop and the
registered outputs whose budgets hold more than the period leaves, top and
bank together (specification, section 10.7).

3. ECO
======

No ECO stage was kept, because none closes these paths within the port
budgets. Two trials were timed on the routed database with the command's
parasitics, and neither was routed. The figures below show why.

- ``repair_timing -setup`` resized one cell and left the worst slack at
  -0.395 ns. It set the port paths apart as out of reach (RSZ-0062,
  RSZ-9934).
- The queue's entry gates need their clock 0.40 ns later at the slow
  corner. That moves the entry registers behind them too, whose write data
  inputs hold by 0.099 ns at the fast corner, where the shift is about
  0.18 ns, so every data input would need hold padding.
- The response FIFO's head clock gate takes ``rsp_ready`` (-0.159 ns) and
  clocks the ``rsp_rdata`` output registers (-0.152 ns). One gate would have
  to be clocked later for the first and earlier for the second, so the
  window is 0.31 ns short and no skew meets both. A trial that put a delay
  cell ahead of every clock net with a late input's capture pins on it,
  gates and the registers behind them alike, left -0.76 ns at ``rsp_rdata``
  and -0.34 ns of hold at the queue's data inputs.

4. Views
========

The abstract and the three timing views were written from the final
database, each view in a session of its own with its corner's libraries and
the final stage's extraction, from a copy of the constraints without their
``set_driving_cell`` lines. The abstract has 534 pins with their antenna
figures. The clock-to-output delays of the views below, at the smallest
slew and load of each table, show the fast view carrying the fast corner's
delays.

.. table:: Table 3. Clock to output in the timing views, ns

   ================  ======  =======  ======
   Output            slow    typical  fast
   ================  ======  =======  ======
   ``rsp_valid``     2.126   1.355    0.892
   ``wb_data[0]``    2.376   1.514    1.003
   ``ready``         2.100   1.338    0.879
   ``issue``         3.087   1.955    1.285
   ``bist_fail[0]``  2.187   1.394    0.914
   ================  ======  =======  ======

5. Not checked
==============

- The record check fails because ``runs/signoff.csv`` has no row for the
  bank. No run was made with ``--record``.
- The command does not judge the views against the layout, nor flat timing
  of the hierarchy, and neither was run here.
- DRC treats the SRAMs as black boxes and did not check density. The IR
  drop is static, fed over the TopMetal1 pins as ideal supplies, and current
  density in the two-cut rail vias is not judged.
