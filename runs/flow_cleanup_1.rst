..
   ===========================================================================
   flow_cleanup_1.rst : common back-end set-up, results unchanged
   ===========================================================================

#########################################################
flow_cleanup_1: common back-end set-up, results unchanged
#########################################################

The top's clock tree, global route, detailed route, ECO and final stages
each opened with their own copy of the same set-up: the slow and fast
corners with the bank's views, the constraints with scan_en and the BIST
select left free, the cells kept out of repair, the routing layers, the RC
settings and the report procedures. That set-up now stands once in
``flow/top/backend.tcl``, which each of the five stages sources, as the
earlier stages source ``flow/top/libraries.tcl``. The loop that unroutes the
nets of every cell that an ECO added, sized or moved, which the bank's and
the top's ECO carried alike, is now a procedure in
``flow/common/eco_nets.tcl``. Neither change is meant to alter a result, and
the runs below show that none did.

1. Runs
=======

Each stage was run twice from the same input database, once with the scripts
of commit ``ba439a9`` and once with the new ones, with four threads in every
run. The top started from the placed database of ``ba439a9``
(``5_place.odb``), with the routed bank's views and GDS of the same commit.
The old scripts ran the whole chain in ``build/cleanup_old_top``:

.. code-block:: sh

   make -f flow/top.mk TOP_BUILD=build/cleanup_old_top BANK_VIEWS=build/cleanup_bank/final \
        BANK_GDS=build/cleanup_bank/6_final.gds THREADS=4 -o build/cleanup_old_top/5_place.def \
        build/cleanup_old_top/dcache.gds

Each new stage then ran in ``build/cleanup_new_top`` by the same command, on a
copy of the old chain's input to that stage (database, DEF, guides and the
sign-off SPEFs that the ECO rounds read), so that a difference in one stage
could not reach the next. The bank's ECO stage ran once with each script
from the routed bank's ``5_2_route.odb`` of ``ba439a9``, in
``build/cleanup_old_bank`` and ``build/cleanup_new_bank``, by ``make -f flow/bank.mk``
with ``5_3_eco.odb`` as target. The old run extracted the routed bank first,
and the new run read a copy of that extraction.

2. Results
==========

Every output was compared with ``cmp`` against the old script's output of
the same stage. Table 1 lists them.

.. table:: Table 1. Outputs of the old and new scripts

   ===============  ====================================================  ==============
   Stage            Output                                                Identical
   ===============  ====================================================  ==============
   Clock tree       ``5_1_cts.odb``, ``5_1_cts.def``                      yes
   Global route     ``5_2_grt.odb``, ``5_2_grt.def``, ``5_2_grt.guide``   yes
   Detailed route   ``5_3_route.odb``, ``5_3_route.def``                  yes
   ECO, round 1     ``5_4_eco_1.odb``, ``5_4_eco_1.def``                  yes
   ECO, round 2     ``5_4_eco.odb``, ``5_4_eco.def``                      yes
   Final            ``6_final.odb``, ``6_final.def``                      yes
   Final            ``6_final.v``, ``6_final.spef``                       yes
   GDS              ``dcache.gds``                                        no, dates only
   Bank ECO         ``5_3_eco.odb``, ``5_3_eco.def``                      yes
   All stages       99 top and 15 bank reports                            yes
   ===============  ====================================================  ==============

The GDS differs only where the GDS writer stamps the library and each of
its cells with the time of writing (17:14:27 for the old chain and 17:34:59
for the new one), in the date fields of 404 BGNLIB and BGNSTR records. A
record-by-record comparison with those fields masked, made by a short script
outside the repository, found the other records of the two files identical,
14,192,612 in each. The same comparison flagged a copy of the new GDS in which
one coordinate byte had been changed. Both GDS files were streamed from
identical ``6_final.def`` files. Since commit ``ecc2d15`` the GDS writer
leaves the time stamps out, and two merges of the routed bank from one DEF
were then identical byte for byte. The
logs differ only in the build folder's name and in the lines that give each
step's run time and memory, and both ECO rounds and the bank's ECO printed the
same counts with each script:

.. code-block:: text

   ECO: 1337 cells added, sized or moved, 2323 nets given new guides      (round 1)
   ECO: 297 cells added, sized or moved, 563 nets given new guides        (round 2)
   ECO: 4 cells added, sized or moved, 8 nets routed again                (bank)

Two label comments were added to ``flow/top/backend.tcl`` after these runs.
The clock tree and final stages were then run once more with it, and their
databases, DEF, netlist and SPEF were again identical.

The old scripts at four threads also wrote every stage database, DEF and
guide file, the routed netlist and the final SPEF byte for byte as in the
build of ``ba439a9`` that had been made with eight threads. The SPEF files
of the sign-off extraction step, which is not part of this change, differ
from that build's in their ``*DATE`` line alone.

3. Differences between the stages
=================================

The stages did not read the set-up in the same way, and each difference was
kept in its stage:

- The clock tree stage reads the constraints twice, before the tree without
  ``clock_tree_built`` and after it with that flag set, and holds repair to a
  slew of 0.6 ns both times. The global route stage also sets that slew, and
  the later stages do not.
- The clock tree, global route and ECO stages set the cells kept out of
  repair. Detailed route and final repair nothing and do not.
- Every stage but final sets the routing layers.
- Final reads the constraints as written, with scan_en and the BIST select
  held by case analysis, as sign-off reads them.

Two other changes could in principle have acted. The global route stage now
frees the BIST select before it sets the 0.6 ns slew, where it did so after,
and the two settings act on different objects. The ECO stages now keep the
cells' masters and places in a dictionary instead of an array, and still walk
the cells in the database's order. Table 1 shows neither with an effect.

4. Not run
==========

Only the normal path of each stage ran. The global route with
``TOP_ALLOW_CONGESTION=1`` and the detailed route with a time limit, both of
which are trials only, were not run with either script. The placement and
the stages before it were not touched and were not run.
