..
   ===========================================================================
   release_7.rst : make signoff of release 2.1 from a clean checkout
   ===========================================================================

##################################################################
release_7: make signoff of release 2.1 from a clean checkout
##################################################################

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean clone of commit
``15319fc`` into an empty build folder, at the thread count of
``tools/tools.mk`` (4), in 110.5 minutes. The clone stood beside the lock
folder, so the sign-off command compared the lock. Make ended with status 2,
on the flat timing of the hierarchy alone, which stands in
``signoff/pending``. CI (``.ci/run``, empty ``HOME``, fresh clone of the same
commit) passed beside it in 58 minutes.

1. Base and change
==================

The build extracted commit ``f72fccb``, ran its layout flow and found the
three files of run release_6 with their recorded sums. The change in metal
then gave the same layouts as run metal_eco_1, byte for byte::

   63b0c46e7c45edbc...  build/dcache_bank/6_final.def
   b85f684bb205625f...  build/dcache/6_final.def
   05a220cc15595df8...  build/dcache/dcache.gds

2. Sign-off
===========

.. code-block:: text

   SIGNOFF OPEN dcache_bank (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN dcache (not signed off): 29 passed; open: slack, levels; not applicable: rebuilt, faults, record

The bank's open items are setup at the slow corner in the func and mbist
modes, -1.8751 ns at ``u_tag1.u_macro/B_DIN[25]`` with 16 of 9,477 endpoints
missing by 18.37 ns in all. The top's are the banks' minimum period
(-1.8824 ns at their clock pins) and its levels check, which reads the
bank's open verdict. Every other check passed at both levels, the lock, the
frozen base layers, pins, pin order, outline and ports (0 changes; 55 nets
rerouted in the bank and 1 at the top), equiv and rtl against release 2.1's
RTL, DRC and LVS among them. The excerpts are
``signoff/reports/dcache_bank_release_7.txt`` and
``signoff/reports/dcache_release_7.txt``.

3. Checks of the project
========================

.. table:: Table 1. The project's checks on the layouts of release 2.1

   ===============================================  ====================================
   Check                                            Result
   ===============================================  ====================================
   Base, its sums, the held wires                   pass, 16,603 and 57,667 untouched
                                                    nets as in the base
   Floorplan and scan, final bank                   pass, 53.0% against 52%
   Spares, bank / top                               pass, 29 / 0 used, 279 of 308 left in
                                                    the bank, largest distance to an
                                                    unused group 328.9 / 280.6 um
   Revision of the routed top                       revision 3, as the RTL
   Clock gating, bank / top                         96.3% / 93.9%, with spare flops
                                                    94.8% / 92.1%
   Reset (four-state run), probe bench, scan shift  pass, every chain of both levels
   Power shares, typical corner                     full load 134.8 mW, quarter 36.0%,
                                                    idle 5.0%
   IR drop of both levels, worst rail               0.944% (VSS), limit 1.6%
   Flat timing, slow corner, func and mbist         **setup -1.882 ns**, pending
   Flat timing, other modes and corners, hold       pass, hold +0.059 ns
   Clock levels, bank registers before top mean     0.053 to 0.083 ns (slow corner)
   TopMetal2 spacing                                no fault
   March C- on the routed netlists                  16 SRAMs pass, planted faults found
   Gate-level runs with delays, both corners        all 12 pass, no violation outside
                                                    resets
   Memory pin order, pins and outline               equal to release 1.0's
   Tag loop, worst setup of the write data          -1.875 ns (release 2.0: +1.428)
   Masks changed from release 2.0                   Metal1 to Metal5, Via1 to Via4
   ===============================================  ====================================

Every bad input of the project's checks was rejected, the new ones too (a
held wire moved, a cell moved in the GDS, revision bit 1 on its other
tie). The gate-level runs pass because their traffic raises few counts and
their SDF has no derates, so they do not exercise the missing paths. The
bank's clock reaches its registers 0.02 ns later than in release 2.0, since
the new wires couple to its leaves.

The hand-off views are in ``build/handoff``, with both spare maps (the
bank's marks its 29 used spares) and a manifest that names release 2.1,
its base commit and the masks that changed. The manifest's tree line reads
one path modified: ``runs/signoff.csv``, which the ``--record`` run writes
before the hand-off.

4. Release bars
===============

``signoff run --release`` at both levels, each into a folder of its own, on
this build, compared the lock and the recorded figures (19 and 20 of them,
all equal) and failed on the open items alone, since the release bars
admit nothing open::

   SIGNOFF FAIL dcache_bank (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL dcache (not signed off): 30 passed; failed: slack, levels; not applicable: rebuilt, faults

The excerpt is ``signoff/reports/release_bars_release_7.txt``.

5. Not run
==========

No capture patterns were made for the new logic, and the gate-level runs
hold no case that raises a count on the missing paths.
