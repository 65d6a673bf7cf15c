..
   ===========================================================================
   metal_eco_1.rst : release 2.1's change in metal on release 2.0's layouts
   ===========================================================================

##########################################################################
metal_eco_1: release 2.1's change in metal on release 2.0's layouts
##########################################################################

Release 2.1 raises a reserved line's count at every probe that writes the
line back (specification, section 3.8) and reads revision 3, both wired in
metal on release 2.0's routed bank and top. This run built the base, wired
and routed the change at both levels, and timed the bank, at 4 threads.

1. Base
=======

``flow/base.mk`` extracts commit ``f72fccb`` into ``build/base/src`` and runs
its own ``make layout-top``, which took 11.4 minutes. The three files that
run release_6 recorded came out with their sums::

   34f1dfd53c3e8fcb...  build/dcache_bank/6_final.def
   3933c0c15f99a6eb...  build/dcache/6_final.def
   bfd343970c5b67af...  build/dcache/dcache.gds

2. The change
=============

No tool computed the patch. The raise was derived from the RTL's rule and
written gate by gate in ``flow/bank/metal_patch.tcl``. The decision's written
entry reaches the first forwarding register and the tag SRAMs' clearing
gates on one net a bit, so bits 16 and 23 to 28 were split at their drivers.
The old drivers feed the spares, and the spares drive the old nets. The
raise is ``probe && entry[16] && entry[15:14] != TRANSIENT && !(op == FLUSH &&
f1_we input)``. A scratch simulation of the 29 gates against that rule over
200,000 random inputs found no difference. The proof is the sign-off
command's ``equiv`` and ``rtl`` checks, which passed on this layout.

Table 1 gives the spare that carries each term.

.. table:: Table 1. Spares of the bank's raise

   =================  ==============  ===================================================
   Spare              Cell            Term
   =================  ==============  ===================================================
   spare_g1_nand0     nand2           not (op[1] and the f1_we input)
   spare_g1_mux       mux2            no refused flush (op[0] selects op[0] itself)
   spare_g1_nand1     nand2           not (probe and no refused flush)
   spare_g2_nand0     nand2           state not TRANSIENT
   spare_g2_nand1     nand2           not reserved
   spare_g2_nor       nor2            raise
   spare_g2_inv1      inv             raise, inverted
   spare_g2_inv0      inv             flag, inverted
   spare_g3_nand0     nand2           not (c0 and c1)
   spare_g3_nand1     nand2           not (c2 and c3)
   spare_g4_nand0     nand2           not (c4 and c5)
   spare_g3_nor       nor2            c0 to c3 all set
   spare_g3_inv0      inv             the same, inverted
   spare_g3_aoi21     a21oi           count at 63
   spare_g3_aoi22     a22oi           carry into c2
   spare_g2_aoi22     a22oi           carry into c4
   spare_g10_nand0    nand2           carry into c1, inverted
   spare_g10_nand1    nand2           carry into c3, inverted
   spare_g10_oai21    o21ai           not (c0 to c4 all set)
   spare_g10_nor      nor2            carry into c5
   spare_g2_aoi21     a21oi           new bit 16, the flag cleared at a raise at 63
   spare_g2_xor       xor2            new bit 23
   spare_g10_inv0     inv             c1, inverted
   spare_g10_mux      mux2            new bit 24
   spare_g4_xor       xor2            new bit 25
   spare_g3_inv1      inv             c3, inverted
   spare_g3_mux       mux2            new bit 26
   spare_g1_xor       xor2            new bit 27
   spare_g10_xor      xor2            new bit 28
   =================  ==============  ===================================================

Here c0 to c5 are the old count bits 23 to 28. The top's change moves the
stub of revision bit 0 from its tie-low cell to its tie-high cell
(``flow/top/metal_patch.tcl``, which reads the value from the RTL).

3. Routing with every other wire held
=====================================

A first route let the router keep the other wires only as it saw fit: it
routed the 55 touched nets without a violation but moved 23 untouched
nets by a track or a via to make room. The stage now turns every untouched
net's wire into special wiring of the same shapes for the session, routes
the touched nets, and splices their routes into the base's DEF
(``flow/metal_splice.py``). ``checks/metal_held.py`` then compares the final
DEF with the base's: every line outside the nets, and every untouched net,
must be equal.

.. code-block:: text

   ECO: 55 nets touched, 16539 wires held, 29 spares used
   Splice: 26 nets rerouted, 29 added, 16603 held
   pass  sections: every line outside NETS is the base's
   pass  held: 16603 untouched nets as in the base, 55 touched

With the wires held, the router could not reach one pin of the o21ai spare
in groups g1, g2, g3 and g4 each, where an untouched Metal2 wire crosses it
(shorts in the route's report). Those terms moved to other spares, and the
route then ended with no violation in about a minute. The top rerouted its
2 touched nets and held 57,667. The bank's abstract equals the base's but
for the order of its supply pins (``checks/lef_same.py``), and the GDS of
the top differs from release 2.0's on Metal1 to Metal5 and Via1 to Via4
alone (``checks/mask_changes.py``). Both checks and the held-wire check
failed on a bad input (a pin rectangle moved, a cell moved by a site, a
wire moved by a track).

4. Timing of the tag loop
=========================

The written entry's bits arrive late in the cycle from weak cells (o21ai
and a21oi of size 1), and the nearest spare groups lie 80 to 200 um from
them. The raise adds four to five gate levels and two to four hops between
groups to each bit. Three placements of the logic were routed and timed
with the bank's constraints at the slow corner:

.. table:: Table 2. Attempts, worst setup slack of the tag write data

   =======  ==================================================================  ==========
   Attempt  Placement of the logic                                              Worst, ns
   =======  ==================================================================  ==========
   1        flush term in g1, decode in g2, count at 63 in g3 and g4,            -1.28
            carries and outputs in g2, g3, g4 and g10
   2        flush term beside the write strobe's driver (g10), final gates      -1.69
            in g2, carries in g1, g3 and g10, AOIs as NANDs with a tie input
   3        attempt 2 with a buffer spare on each weakly driven count bit        -1.47
   =======  ==================================================================  ==========

These figures are from the router's own extraction. The committed patch is
attempt 1. On the sign-off extraction (``make -f flow/bank.mk timing
tag-loop``) it misses setup by 1.875 ns in the functional mode at the slow
corner, at 16 endpoints with a total of 18.37 ns, where release 2.0 has
+0.327 ns. Hold and the other modes and corners are met. Table 3 gives the
tag write data.

.. table:: Table 3. Setup slack of the tag write data, slow corner, ns

   ============  ===============  ===============  ================
   Bit           tag SRAM 0       tag SRAM 1       forwarding reg.
   ============  ===============  ===============  ================
   16            1.428 / -1.483   1.457 / -1.463   1.790 / -1.105
   23            2.729 / 0.982    1.899 / 0.153    2.153 / 0.437
   24            2.428 / 0.646    1.820 / -0.069   2.033 / 0.321
   25            2.606 / -1.212   1.949 / -1.875   2.070 / -1.648
   26            2.418 / -1.015   1.996 / -1.521   2.027 / -1.338
   27            2.491 / -0.777   1.926 / -1.425   2.020 / -1.231
   28            2.343 / -0.396   1.708 / -1.047   1.960 / -0.764
   ============  ===============  ===============  ================

Each cell gives release 2.0 / release 2.1. On the worst path the old
driver of bit 24 takes 1.08 ns to drive the branches to three groups, and
the count's chain through g3, g2 and g10 adds four spares of 0.4 to 0.8 ns
each, because each drives a long wire with size 1 or 2.

The sign-off command's own timing of this layout (``signoff run --only
logic,timing,layout,decks``) gave the same -1.8751 ns in the func and mbist
modes, and every other check of those groups passed, the frozen base
layers, pins, pin order, outline and ports with no change and 55 nets
rerouted. At the top the banks' timing view carries the miss as a minimum
period of 10.455 ns at their clock pins (-1.882 ns), and flat timing of the
hierarchy gives -1.882 ns at the slow corner in the same two modes. The
gate-level runs with delays passed at both corners with no violation
outside resets, since their traffic raises few counts and the SDF has no
derates. The miss stays open (``signoff/pending``). A change in metal cannot size a
cell or place one nearer, so the next attempt must shorten the logic that
follows the written entry: the count's carries and its test for 63 can be
taken from the forwarding multiplexer's outputs per way, which settle about
2.8 ns into the cycle (``entry0`` and ``entry1`` of the decision; a trace of
bit 28 found them as single nets), and selected by the written way at the
end. That needs a proof of those nets' functions first, and was not tried.

5. Spares left
==============

The bank keeps 279 of its 308 spare cells in 22 groups. The largest
distance from a row to a group of which no cell is used is 328.9 um (323.0
um to any group in release 2.0). The top used no spare.
