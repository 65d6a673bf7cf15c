..
   ===========================================================================
   release_8.rst : make signoff of release 2.2 from a clean checkout
   ===========================================================================

##################################################################
release_8: make signoff of release 2.2 from a clean checkout
##################################################################

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean clone of commit
``6e8731d`` into an empty build folder, at the thread count of
``tools/tools.mk`` (4), in 150 minutes, on a machine that the CI run and the release bars shared. The clone stood beside the
lock folder, so the sign-off command compared the lock. Make ended with status 2,
on the flat timing of the hierarchy alone, which stands in
``signoff/pending``.

Two earlier runs of the same target did not declare the release. A
rehearsal on commit ``e2674f5`` (old bench) failed the top's electrical
check on three fanouts over 8, which the final layout of run metal_eco_2
mends. A first start on commit ``17f178c`` was stopped when the gate-level
``mbist`` run with delays failed the new capture case's own guard (run
bench_2_2, section 7).

1. Base and change
==================

The build extracted commit ``f72fccb``, ran its layout flow and found the
three files of run release_6 with their recorded sums. The bank's change in
metal gave release 2.1's bank again, and the top's change gave run
metal_eco_2's final layout, byte for byte::

   63b0c46e7c45edbc...  build/dcache_bank/6_final.def
   d2b9d41c3ff43fb6...  build/dcache_bank/6_final.gds
   5d1e548b6a5f617a...  build/dcache/6_final.def
   db19fed718721389...  build/dcache/dcache.gds

2. Sign-off
===========

.. code-block:: text

   SIGNOFF OPEN dcache_bank (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN dcache (not signed off): 29 passed; open: slack, levels; not applicable: rebuilt, faults, record

The bank's open items are release 2.1's: setup at the slow corner in the
func and mbist modes, -1.8751 ns at ``u_tag1.u_macro/B_DIN[25]``, 16 of
9,477 endpoints. The top's are the banks' minimum period (-1.8824 ns at
their clock pins) and its levels check, which reads the bank's open
verdict. Every other check passed at both levels, the lock, the frozen base
layers, pins, pin order, outline and ports, equiv and rtl against release
2.2's RTL, the electrical limits (fanout within 8), DRC and LVS among them.
The top's setup slack is +0.052 ns and its hold slack +0.063 ns. The
excerpts are ``signoff/reports/dcache_bank_release_8.txt`` and
``signoff/reports/dcache_release_8.txt``.

The top's ``func`` mode now times the BIST select register (run
metal_eco_2, +2.925 ns setup and +0.645 ns hold at the bank pins). With the
new endpoints under the existing reset and crossing bounds (the spare
flops' ``trst_n`` pins, the snapshot gate's core reset), the endpoints
that exceptions cover rose from 3,508 to 3,526, and the synthesised
netlist of release 2.2's RTL has 33,530 cells against 35,227. The
``--record`` run wrote these figures to ``runs/signoff.csv``.

3. Checks of the project
========================

.. table:: Table 1. The project's checks on the layouts of release 2.2

   ===============================================  ====================================
   Check                                            Result
   ===============================================  ====================================
   Base, its sums, the held wires                   pass, 16,603 and 57,642 untouched
                                                    nets as in the base
   Floorplan and scan, final bank                   pass, 53.0% against 52%
   Spares, bank / top                               pass, 29 / 15 used, 1,105 of 1,120
                                                    left at the top, largest distance to
                                                    an unused group 328.9 / 453.4 um
   Revision of the routed top                       revision 4, as the RTL
   Clock gating, bank / top                         96.3% / 93.9%, with spare flops
                                                    94.8% / 92.1%
   Reset (four-state run), probe bench, scan shift  pass, every chain of both levels
   Power shares, typical corner                     full load 134.8 mW, quarter 36.0%,
                                                    idle 5.0%
   IR drop of both levels, worst rail               0.945% (VSS), limit 1.6%
   Flat timing, slow corner, func and mbist         **setup -1.882 ns**, pending
   Flat timing, other modes and corners, hold       pass, hold +0.059 ns
   Clock levels, bank registers before top mean     0.053 to 0.083 ns (slow corner)
   TopMetal2 spacing                                no fault
   March C- on the routed netlists                  16 SRAMs pass, planted faults found
   Gate-level runs with delays, both corners        all 12 pass, no violation outside
                                                    resets, transfers on all 20 ports
   Memory pin order, pins and outline               equal to release 1.0's
   Tag loop, worst setup of the write data          -1.875 ns (release 2.0: +1.428)
   Masks changed from release 2.0                   Metal1 to Metal5, Via1 to Via4
   ===============================================  ====================================

Every bad input of the project's checks was rejected (the revision case now
on bit 2). The gate-level runs' ``mbist`` run now holds the four new cases
of run bench_2_2.

The hand-off views are in ``build/handoff``, with both spare maps and a
manifest that names release 2.2, its base commit and the masks that
changed. The manifest's tree line reads two paths modified:
``runs/signoff.csv``, which the ``--record`` run writes before the
hand-off, and ``doc/images/dcache_routed.png``, which the layout draws anew
and which commit ``6e8731d`` held from the layout before the fanout
mend. The picture of this layout is committed after the release commit.

4. Release bars
===============

``signoff run --release`` at both levels, each into a folder of its own, on
this build:

.. code-block:: text

   SIGNOFF FAIL dcache_bank (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL dcache (not signed off): 30 passed; failed: slack, levels; not applicable: rebuilt, faults

Both runs compared the lock and the recorded figures (19 and 20 of them,
all equal) and failed on the open items alone, since the release bars
admit nothing open. The top's levels check reads the bank's failed release
run. The excerpt
is ``signoff/reports/release_bars_release_8.txt``.

5. CI
=====

``.ci/run`` on a fresh clone of commit ``6e8731d`` with an empty ``HOME``
ran beside this run on a loaded machine (load average 15 to 18). Every step
passed but the bank's mutant check, which drew 30 mutants, caught 25 and
left the proof of one (``u_tag_pipe.u_record.count`` never reset)
undecided, 83.3% against 85%. In this run the same proof decided it
equivalent (86.7%, 26 of 30 caught), as run release_4 also saw: the
command's verdict on that mutant depends on the machine's load.
The bank's mutant step, run again alone in the same clone once the load had
fallen, passed (86.7%, 2 proved equivalent; control 95%), and the steps
after it (the bank's placement, its equivalence proof, the early runs of
both levels and the floorplan and scan check) passed. CI so passed in three
parts, 81 minutes in all for the first.

6. Not run
==========

No capture patterns were made for the new logic, and the gate-level runs
hold no case that raises a count on the bank's missing paths.
