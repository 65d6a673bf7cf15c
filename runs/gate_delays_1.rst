..
   ===========================================================================
   gate_delays_1.rst : final netlists simulated with SDF and timing checks
   ===========================================================================

############################################################
gate_delays_1: final netlists with delays and timing checks
############################################################

The routed netlists of both levels were simulated with SDF at the slow and
fast corners and the kit models' timing checks on, in the simulator
(``make gate-delays``, section 9 of the project checks), at 4 threads::

   make -k -f checks/gate_delays.mk gate-delays gate-delays-cases \
       GATE_BANK_SPEF_DIR=build/signoff/dcache_bank_parasitics/parasitics \
       GATE_TOP_DEF=build/gate_delays/top/6_final.def \
       GATE_TOP_SPEF_slow=build/gate_delays/top/6_final_slow.spef \
       GATE_TOP_SPEF_fast=build/gate_delays/top/6_final_fast.spef

1. Inputs
=========

The bank was built by ``make -f flow/bank.mk routed`` and its parasitics
extracted by the sign-off command alone (``signoff run
signoff/dcache_bank.toml --only parasitics --out
build/signoff/dcache_bank_parasitics``, 22 s), whose files at both
corners equal the flow's own extraction line for line but for the date. The
top was built by ``make
layout-top`` on the same bank, but its final stage stopped at extraction,
which found 1,530 faults of the layout (shorts between nets) and kept no
parasitics. The detailed route of ``5_3_route`` closed, and each of the
three ECO rounds left router violations (4,105, 4,617 and 5,054, mostly
shorts on Metal2 to Metal5). The layout tool's lines are kept in
``tools/layout_top_final.log``. The stage had written
``6_final.odb`` and ``6_final.v`` first, and make deleted ``6_final.def``.
The DEF was written again from ``6_final.odb`` into
``build/gate_delays/top`` (equal to ``5_4_eco.def``), and its parasitics
were extracted by ``flow/common/extract.tcl`` in OpenROAD, which reported no
fault. The top's sign-off parasitics were not made, because the sign-off
configuration reads the deleted DEF. The top in this run is therefore a
layout with open router violations, timed on the flow's extraction.

The inputs are listed in the table below.

===========  ==============================================  ================
Level        Netlist and layout                              Parasitics
===========  ==============================================  ================
dcache_bank  ``build/dcache_bank/6_final.v``, ``.def``       sign-off's
dcache       ``build/dcache/6_final.v``, DEF from            the flow's
             ``6_final.odb``
===========  ==============================================  ================

2. Annotation
=============

Every cell, path and check of each SDF was applied at both corners. The
figures of one slow-corner run are given in the table below.

===================  =======  =======  =======  =======  ====================
File                 Cells    Paths    Wires    Checks   Left out
===================  =======  =======  =======  =======  ====================
top                  57,105   194,987  136,741  141,870  1 wire of 136,742
bank, each of four   15,526   55,032   41,590   54,744   none
===================  =======  =======  =======  =======  ====================

The top's file leaves out its four ``dcache_bank`` cells, and its 1,316
wires into the bank pins (329 a bank) were added to 659 wires inside each
bank's copy. The wire that was not applied is ``output17048/X`` to the port
``eng5_rsp_valid`` (0.4 ps), found by halving the file's wire rows in 17
runs; the simulator gives no reason. The drivers without parasitics all
drive nothing: at the bank the 64 ``B_DOUT`` pins of the tag SRAMs and the
buffers ``_17144_`` and ``_17145_``, at the top 24 engine address bits, 28
``hwdata`` bits and ``htrans[0]`` (inputs that the function does not read)
and the four unused tie cells of the revision.

3. Results
==========

The results are given in the table below. Times are wall times of the
simulation alone. The whole call took 655 s, of which the SDF of both levels
at both corners and the bad input took about two and a half minutes.

==================  ======  =====  =====  =================  ==============================
Run                 Corner  Wall   Viol.  Left out (resets)  Result
==================  ======  =====  =====  =================  ==============================
traffic_random      slow    42 s   0      100                pass, 10,240 requests answered
traffic_directed    slow    21 s   0      100                pass, 2,571 requests
traffic_ahb         slow    15 s   0      104                fail, bench's ID expectation
mbist               slow    59 s   0      100                fail, bench's IDCODE
                                                             expectation; March C- clear on
                                                             all 16 SRAMs in both runs
scan_bank           slow    9 s    0      0                  pass, 2 chains of 1,441
scan_top            slow    109 s  0      0                  pass, 12 chains, 19,764 flops
traffic_random      fast    40 s   0      0                  pass
traffic_directed    fast    20 s   0      0                  pass
traffic_ahb         fast    14 s   0      12                 fail, bench's ID expectation
mbist               fast    59 s   0      0                  fail, bench's IDCODE
                                                             expectation; March C- clear
scan_bank           fast    12 s   0      0                  pass
scan_top            fast    112 s  0      0                  pass
==================  ======  =====  =====  =================  ==============================

No timing check was violated outside the resets in any run. The 100
violations of the slow runs fall at 12.3 to 13.3 ns, at the first edges of
the gated clocks, and are setup checks on 91 flops and five checks of tag
SRAMs. The four further ones of the slow ``ahb`` run fall 3.6 to 3.7 ns
after the core reset that the run asserts at 27,625.8 ns in mid-traffic, on
the crossbar allocator's mask registers, and the 12 of the fast run 3.8 to
4.1 ns after it, on bank 0's request queue and bank 2's tag SRAMs.
The traffic runs carried transfers on every engine port, memory channel
and the AHB port at each corner. The AHB port carried five transfers in the
passing ``directed`` run and 137 in the failing ``ahb`` run, whose
transfers count too.

The ``ahb`` and ``mbist`` runs end in the bench's failure line because the
bench expects revision 1 in the ID register and the IDCODE, while the RTL
ties revision 2 (``56444302`` and ``2dc00a6b``). Every error line of these
runs is such a read (five in ``ahb``, two in ``mbist``), and the RTL run of
both ends with the same lines, so this is no finding of the netlists.
These four runs stand as misses, and ``make gate-delays`` fails.

A first call of the same target wrote the SDF with the timer's clear-arc
variable under a wrong name, so all clear arcs (``RESET_B`` to ``Q``) had no
delay. It gave the same verdicts, with 51 violations in the power-on reset
of the slow runs where this one has 100.

4. Clock lead
=============

The first slow runs fed the bench's clocks to the design unchanged. The
``random`` run then failed from its first responses, with 295 violations::

   ERROR edge 286: response on port 7 for thread 18, which has no request open there
   ERROR edge 287: status 2 for a valid opcode: op 1 addr 004e830 thread 17 port 3 (edges 276 to 287)

It failed in the same way with the timing checks off and with the SRAMs'
read delay cut to 3 ns, passed with a 12 ns clock and failed with 9.5 ns.
A flat timing session of the same netlists and parasitics, without derates
and between registers only, met setup by 1.15 ns or more. The
bench drives and samples the ports at its falling edge, 4.29 ns after the
clock at the pin, while the top's registers are clocked 3.59 ns after it
(its mean arrival at the slow corner), so the outputs changed after the
bench had sampled them. The testbench wrapper now feeds each clock to the
design earlier by its mean arrival, which the SDF step times from the top's
functional constraints.

The random run before and after the lead, both on the first call's SDF, is
compared in the table below.

========================  ================  ================
Slow corner, ``random``   Clock at the pin  Clock led 3.59 ns
========================  ================  ================
requests answered         95 of 159         10,240 of 10,240
violations                295               51, all before the
                                            power-on reset ends
bench                     fail              pass
wall time                 93 s              38 s
========================  ================  ================

5. Bad input
============

``gate_delays_clock_late.tcl`` lengthened the clock wire of ``drain_held``,
whose scan data comes from ``u_drain.drain_seen``, by its hold slack in
shift (1.013 ns) plus 40 ps. The bank's scan run at the slow corner failed
with 683 setup violations at that flop, the data changing 0.366 ns before a
limit of 0.440 ns, and chain 1 shifted 368 bits wrong::

   CASE drain_held$_DFF_PP0_: hold slack 1.0132 ns in shift from u_drain.drain_seen$_DFF_PP0_/Q, clock wire 1.0532 ns longer
   violation 7782.085 scan_shift_tb.dut.drain_held$_DFF_PP0_ sg13g2_sdfrbpq_1 $setup 0.440 0.074
   GATE FAIL: scan_bank at the slow corner

6. Not run
==========

The top's sign-off parasitics, a top with a closed route, the ``bist_faults``
run, random starts and seeds other than 1 were not run. The SDF holds no
derates, uncertainty or crosstalk, and the other limits of section 10 of the
project checks apply.
