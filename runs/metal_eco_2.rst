..
   ===========================================================================
   metal_eco_2.rst : release 2.2's change in metal on release 2.0's top
   ===========================================================================

##########################################################################
metal_eco_2: release 2.2's change in metal on release 2.0's top
##########################################################################

Release 2.2 mends four faults of the top level's RTL and times the BIST
select in ``func``. The bank is release 2.1's. This run built the base,
wired and routed the top's change on release 2.0's routed top, and timed,
proved and checked the result, at 4 threads.

1. Faults and mends
===================

Each fault was seen at the block's ports in simulation, and each mend is
at its cause.

.. table:: Table 1. Faults of release 2.1 and their mends

   ====  ===============================================  ==================================================
   No.   Fault                                            Mend
   ====  ===============================================  ==================================================
   1     STATUS bit 0 read 1 through a BIST run's         STATUS takes the ports' accept term (all banks
         drain, while ``req_ready`` was low               ready and no BIST run)
   2a    A core reset that met a register read after      The read snapshot's clock gate stays shut in reset,
         the core's acknowledge let the read end OKAY     so the snapshot holds the value read before it
         with the cleared value (or a mix)
   2b    ``hresetn`` during a read reloaded the request   The payload's and mask's clock gates stay shut in
         payload from the bus, which the core could       reset, so the core serves the request that was sent
         still serve as an ERROR_CLEAR write
   3     A Capture-DR of the MBIST register at a run's    The TAP copies both synchronised bits once more and
         end read busy 0 and done 0, because busy was     its view takes them only when neither copy differs,
         taken from the synchroniser and done one flop    which also covers synchronisers that resolve a
         later                                            cycle apart
   4     ``bist_en`` was held by case analysis in         ``func`` times it as a register, both edges
         ``func`` and ``mbist``, so no mode timed its     included; ``mbist`` holds it at 1 for the March
         paths into the banks                             test
   ====  ===============================================  ==================================================

The clock gate wrapper gained ``OPEN_IN_RESET``, set to 0 on the three
gates of mend 2. No other gate holds a register without reset that another
domain reads: the sign-off command's crossing list names every register that
crosses, and the others have resets. The revision is 4.

2. Base
=======

``flow/base.mk`` extracted commit ``f72fccb`` and rebuilt release 2.0's
layouts in 13 minutes. The bank's final DEF, the top's final DEF and the
merged top GDS came out with run release_6's sums. The bank's change in
metal then gave release 2.1's final bank again, byte for byte (DEF
``63b0c46e...``, GDS ``d2b9d41c...``, as run release_7).

3. The change
=============

No tool computed the patch. It was traced from the RTL's terms into the
routed top's netlist and written gate by gate in
``flow/top/metal_patch.tcl``. Table 2 gives the spares and the cells whose
inputs moved.

.. table:: Table 2. Spares and rewired inputs of the top's change

   ==================  ==============  ==================================================
   Spare or input      Cell            Term
   ==================  ==============  ==================================================
   spare_g27_inv0      inv             accept, from the OR of "a bank not ready" and
                                       ``u_bist.active`` (``_25472_``)
   ``_19138_`` B2      a22oi           STATUS bit 0 select takes accept, not the banks'
                                       ready
   spare_g16_nand1     nand2           payload gate: old enable NAND ``hresetn``
   spare_g16_inv1      inv             payload gate, inverted again
   spare_g16_nand0     nand2           mask gate: old enable NAND ``hresetn``
   spare_g16_inv0      inv             mask gate, inverted again
   spare_g17_mux       mux2            snapshot gate: old enable AND the core reset
                                       (select and low input both the reset)
   spare_g17_buf       buf             a new ``tck`` leaf for the three flops, from the
                                       tree level above the TAP's leaves
   spare_g17_flop0     sdfrbpq         busy, copied once more (``trst_n`` branch)
   spare_g17_flop1     sdfrbpq         done, copied once more
   spare_g17_xor       xor2            busy differs from its copy
   spare_g27_xor       xor2            done differs from its copy
   spare_g17_nor       nor2            both steady
   spare_g73_mux       mux2            busy view's next value
   spare_g27_flop0     sdfrbpq         busy view, into the capture multiplexer
   spare_g22_mux       mux2            done's next value, into ``done_view`` and the
                                       fail bits' load and clear
   ==================  ==============  ==================================================

Each old enable is ``enable || !reset``, so ANDing it with the reset gives
``enable && reset``, the RTL's term, and the old gates stay in use. The
spare flops are scan flops with their scan inputs left on their ties, like
the TAP's flops outside the chains. The revision moved the stubs of bits 1
and 2.

4. Routing with every other wire held
=====================================

The first route stopped with no access point for the output of group 27's
multiplexer, which the held wires shut in, and group 22's multiplexer took
its term. That layout routed clean, but the sign-off command's electrical
check (rehearsal of ``make signoff`` on it) failed on fanout at every mode
and corner::

   clkbuf_leaf_1_tck/X                       8     11     -3 (VIOLATED)
   rebuffer2615/X                            8     10     -2 (VIOLATED)
   rebuffer2674/X                            8      9        (VIOLATED)

The three flops had gone on a ``tck`` leaf that already drove 8 clock pins,
the payload gate's multiplexer twice on an ``hresetn`` branch of 8 loads,
and the flops' resets on a ``trst_n`` branch of 6. Every leaf of the TAP's
tree drives 8, so group 17's buffer now makes a ninth leaf from
``clknet_3_3__f_tck`` (one load before). The flops take their reset from the
``trst_n`` branch with 3 loads, and the payload gate takes a NAND and an
inverter on an ``hresetn`` branch of 7. The final route ended with no
violation, and the electrical check then passed 28 of 28 items::

   ECO: revision bit 1 moved to u_revision.g_bit[1].u_low
   ECO: revision bit 2 moved to u_revision.g_bit[2].u_high
   ECO: 42 nets touched, 57587 wires held, 15 spares used
   Splice: 27 nets rerouted, 15 added, 57642 held
   pass  sections: every line outside NETS is the base's
   pass  held: 57642 untouched nets as in the base, 42 touched

The spare check passed with 15 spares used and 1,105 left. The largest
distance from a row to a group with no used cell is 453.4 um, against
280.6 um with none used, because groups g16, g17, g22, g27 and g73 now
count as used. The revision check reads 4, and its bad case (bit 2
rewired) fails it.

5. Proof and timing
===================

The sign-off command's ``equiv`` and ``rtl`` checks (``signoff run
signoff/dcache.toml --only equiv,rtl``) proved the final top's netlist
equal to the resynthesised RTL and to the RTL, 6 of 6 items each.
``crossings``, ``structure``, ``size`` and ``frozen`` passed on the same
layout (base layers, pins, pin order, outline and ports unchanged).

``make -f flow/top.mk timing`` timed the final top on the sign-off
extraction with the bank's views. The worst paths are those of release
2.1, and the change's own endpoints have room at both corners. Table 3 gives
them, in ns.

.. table:: Table 3. Slack of the change's endpoints, func mode

   ========================================  ==========  ==========
   Endpoint                                  Setup,      Hold,
                                             slow        fast
   ========================================  ==========  ==========
   whole top, worst                          +0.0517     +0.0630
   ``u_bank3/bist_en`` (worst of four)       +2.925      +0.645
   ``u_reg_bridge.read_data[0]`` D           +1.930      +0.408
   snapshot gate                             +3.700      +0.628
   payload gate                              +3.595      +0.477
   mask gate                                 +4.344      +0.402
   spare flops and ``fail_view`` (``tck``)   +36.2       +0.161
   ========================================  ==========  ==========

The BIST select's four bank pins now have setup and hold checks in
``func``, where no mode had them before, and meet them with more than
0.6 ns to spare. The whole top's worst hold at the fast corner, +0.063 ns at
a TAP synchroniser, is release 2.1's. The top's minimum period at the banks' clock pins is
still the bank's tag loop (release 2.1, pending).

6. Not checked here
===================

The bench cases of the four faults are in run bench_2_2. The full sign-off
of the layout, with every project check, is run release_8.
