..
   ===========================================================================
   gate_delays_2.rst : release 2.0's netlists with delays, annotation mended
   ===========================================================================

####################################################################
gate_delays_2: release 2.0's netlists with delays, annotation mended
####################################################################

The gate-level simulation with delays failed in run release_5 on every run
of both corners. This run found why, mended the SDF step and the check, and
ran ``make -f checks/gate_delays.mk gate-delays gate-delays-cases`` again on
release_5's build (the routed netlists, DEFs and sign-off parasitics of
commit ``3e6f8a7``), at 4 threads. Every run of both corners passed, and the
four bad inputs were rejected.

1. Unapplied SDF rows
=====================

The rows were found by cutting the files into parts and simulating each
part alone, with a testbench that holds only the level and ends at 1 ns
(6.5 s a file for the top, 1 s for the bank).

The bank's unapplied timing check is a hold row of ``u_tag1.u_macro``. Where
the rising and falling data edges of a check have one value, the timer
writes a single row without an edge, and the SDF step left it in the
view's conditional form::

   (HOLD (COND A_MEN A_REN) (COND A_MEN (posedge A_CLK)) (0.4545::0.4545))

The SRAM model holds a ``$setuphold`` for each edge of ``A_REN``, so the
simulator applied neither. Only the slow corner's values coincide, and in
one SRAM of the bank. The SDF step now writes such a row as the two rows that it stands
for, in the model's form, with its value (one row split at the slow
corner, none at the fast). The bank's 55,714 checks are then applied at
both corners and every instance is annotated in full.

The top's nine unapplied wires are wires to output ports of the level. Alone
in a file, such a wire of 0.4 ps stays out and one of 0.5 ps is applied,
and a bus stays out only where all its bits are under 0.5 ps. The simulator
applies a port's wires to the port as a whole, and drops one whose delay
rounds to no step of its 1 ps resolution. The nine rows are those of the
eight ports below, at both corners. The wire that the check allowed before
(``eng5_rsp_valid``) is one of them.

.. code-block:: text

   eng4_req_ready eng4_rsp_status[1:0] eng5_req_ready eng5_rsp_valid
   eng6_req_ready eng7_rsp_valid mem_fill_ready mem_wb_last

A delay that rounds to no step changes no event, so the check now computes
these ports from each SDF and requires exactly their rows to stay out and
every other wire to be applied (``checks/gate_delays_annotation.tcl``). The
old count of one allowed top wire is gone. The new script also judges the
instance coverage of every file. The former check read it from the last
file of a run only, and it never judged the top's file, whose count of
instances not annotated holds the four banks' instances that their own
files annotate after it.

2. Findings behind the annotation
=================================

The annotation had hidden two more failures of the slow ``ahb`` run, which
release_5's record missed (its section 3 is corrected).

The bench failed its check that the ports are low in a core reset::

   ERROR edge 3532: eng0_req_ready is 1 in core reset
   ERROR edge 3532: memory channels in core reset: mem_req_valid 0, mem_wb_valid 0, mem_fill_ready 1

The run asserts ``rst_core_n`` at 30,280.427 ns, 1.35 ns after a rising
edge of the bench, which judges the ports at its falling edge 2.94 ns
later. In the
netlist the reset reaches the outputs through the reset tree. The
``req_ready`` outputs fell 3.98 to 4.37 ns after the reset and
``mem_fill_ready`` 4.96 ns after it, all before the next rising edge at
7.23 ns, so no transfer could be taken in reset. The bench now judges the
ports in a core reset from one ``clk_core`` period after the fall in the
gate-level runs (``+core_reset_settle_ns``, default 0 for the RTL), and the
wrapper measures every core reset after the power-on reset and fails a run
in which a port output stays high longer than that.

The same run had 20 setup violations after the resets, all at the first
stage of the AHB side's acknowledgement synchroniser::

   violation 32851.816 gate_delays_tb.bench.dut.u_ahb.u_acknowledge_sync.stage1_q$_DFF_PN0_ sg13g2_sdfrbpq_1 $setup 0.368 0.001

That flop samples a signal of the core clock on ``hclk`` by design. The
setup and hold checks of a synchroniser's first stage are now counted
apart and not judged. Every other violation still fails a run.

3. Results
==========

The runs of this call are given in the table below, beside release_5's.

.. table:: Table 1. Gate-level runs of release 2.0's layouts

   ==================  ======  =====  ====================  ======================================
   Run                 Corner  Wall   release_5             gate_delays_2
   ==================  ======  =====  ====================  ======================================
   traffic_random      slow    44 s   fail, annotation      pass, 0 violations outside resets
   traffic_directed    slow    22 s   fail, annotation      pass
   traffic_ahb         slow    16 s   fail, annotation,     pass, 20 synchroniser first-stage
                                      bench, 20 violations  checks apart, outputs low 4.955 ns
                                                            after each core reset
   mbist               slow    65 s   fail, annotation      pass, March C- clear on 16 SRAMs
   scan_bank           slow    11 s   fail, count,          pass, 2,882 flops
                                      annotation
   scan_top            slow    122 s  fail, count,          pass, 19,764 flops
                                      annotation
   traffic_random      fast    37 s   fail, annotation      pass
   traffic_directed    fast    19 s   fail, annotation      pass
   traffic_ahb         fast    14 s   fail, annotation      pass
   mbist               fast    55 s   fail, annotation      pass
   scan_bank           fast    10 s   fail, count           pass
   scan_top            fast    111 s  fail, count,          pass
                                      annotation
   ==================  ======  =====  ====================  ======================================

Every run's annotation reads as below at the slow corner, where the
simulator reports, for each SRAM, one pair of negative limits for which it
found no delayed signals that meet every check. It states that no check
became looser than its own limit, and the count is printed, not judged.
The fast corner has none.

.. code-block:: text

   annotation .../dcache_slow_blocks.sdf: cells 56523/56523, paths 195269/195269, wires 138040/138049,
     9 rows left out on 8 ports under half a step of 1 ps (...), checks 145391/145391, negative limits infeasible 0
   annotation .../dcache_slow_blocks_u_bank0.sdf: cells 15693/15693, paths 55968/55968, wires 42262/42262,
     checks 55714/55714, negative limits infeasible 4

4. Bad inputs
=============

The four cases of ``gate-delays-cases`` were rejected::

   tests/cases/gate_delays_cell_dropped.tcl: rejected
     not all of .../dcache_bank_slow.sdf was applied: instances annotated in part 0, not at all 1, path rows at the model's values 7
   tests/cases/gate_delays_clock_late.tcl: rejected
     violation ... drain_held$_DFF_PP0_ ... $setup
   tests/cases/gate_delays_sram_row_edgeless.tcl: rejected
     not all of .../dcache_bank_slow.sdf was applied: checks 1 of 55713 not applied; instances annotated in part 1, ...
   tests/cases/gate_delays_wire_to_no_port.tcl: rejected
     not all of .../dcache_bank_slow.sdf was applied: wires 1 of 42262 not applied, where 0 rows of ports under half a step may stay out

The new script also failed release_5's own slow records, as it should: each
bank file with ``checks 1 of 55713 not applied`` and one instance in part,
and the top's file on its four inner files. The wrapper's reset check failed
the slow ``ahb`` run with its limit set to 4.0 ns::

   TRAFFIC FAIL: port outputs low 4.955 ns after a core reset fell, over 4.000 ns

5. Not covered
==============

The reset-to-output delay (4.96 ns at the slow corner) is no path that the
sign-off command times, and no target of the specification bounds it. It
is measured only in this simulation, on the core resets that the ``ahb``
run asserts.
