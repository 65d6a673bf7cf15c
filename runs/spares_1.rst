..
   ===========================================================================
   spares_1.rst : spare cells at both levels of release 2.0
   ===========================================================================

###############################################
spares_1: spare cells at both levels, 2.0 base
###############################################

Release 2.0 adds spare cell groups at both levels for a later fix in metal
alone (specification, section 9.6). The groups are inserted by
``flow/common/spares.tcl`` in each level's placement stage, after global
placement and scan stitching. The bank was built from synthesis to its
routed views (``make -f flow/bank.mk routed timing``) at 4 threads, and the
top through placement (``make -f flow/top.mk place``) on the routed bank's
views. The base is the same flow at commit ``f9c9a71``, built in
``build/base_bank``. Timing figures named sign-off's extraction come from
``make -f flow/bank.mk timing``, and the last build was also given to the
sign-off command for some of its checks (section 5).

1. Bank before and after
========================

The outline and floorplan stay those of the base, since the floorplan sizes
the core before the spares come in. The table below compares the base with
the kept build.

==================================  ====================  ====================
Figure                              Base (``f9c9a71``)    With spares
==================================  ====================  ====================
Bank, core                          1,650.24 x 919.80,    same
                                    1,648.32 x 914.76 um
                                    (242 rows)
Utilisation, floorplan check,       51.7%, 52.7%          52.1%, 53.0%
placed and routed
Cells placed                        14,842                15,267
Cells routed, fill aside            16,408                16,684
Spare cells and ties                none                  308 and 110
Global route, resources used        16.73%, no overflow   16.84%, no overflow
Detailed route violations           0                     0
Setup, slow, flow's final report    +0.704 ns             +0.472 ns
Hold, fast, flow's final report     +0.088 ns             +0.093 ns
Setup, slow, sign-off extraction    +0.514 ns             +0.327 ns
Hold, fast, sign-off extraction     +0.076 ns             +0.059 ns
Slew, slow, sign-off extraction     no pin over           no pin over
==================================  ====================  ====================

The die area is 1,517,891 um2 in both, within the outline goal of at most
1,545,000 um2. The setup figures are those of the ``clk`` group. The
worst setup path of the kept build at sign-off's extraction runs from
``bist_pattern`` into ``u_tag1``'s BIST data input, and the worst hold path
from ``u_data_path.sram_addr[4]`` into ``u_data1``'s address.

2. Spares in the bank
=====================

The bank has 22 groups, 16 on a grid of 326.0 um tiles and 6 among the
cells of ``u_tag_pipe``, below the tag SRAMs. Legalization at insertion moved
a spare cell at most 35.81 um from where its group was laid out. The spare
check on the final database passed, so no later stage moved, resized,
removed or reconnected a spare.

.. code-block:: text

   Spares: 22 groups (16 on the grid, 6 at hot spots), 308 cells and 110 ties, 2.19% of 14062 placed cells, moved at most 35.81 um by legalization
   Unclocked: the 44 spare flops' clock pins alone
   Spares of dcache_bank: 22 groups, 308 cells and 110 ties, 1.96% of 15688 placed standard cells
   pass  distance: largest distance from a row sample to the nearest group 323.0 um, at (1301.8 655.8) um, over 52802 samples
   pass  spare_flops: 44 spare flops, 0 on a chain , 0 inputs not tied low

The share at insertion counts the cells before port buffers, repair and the
clock tree, so it reads higher than the final one. Both scan chains keep
their 1,441 flops each, and the floorplan check passed at placement and on
the final DEF.

3. Failures on the way
======================

The first builds placed groups inside the bank's low-density areas and left
the hot-spot groups where global placement had packed the tag pipeline.
Those routed, but the sign-off extraction missed setup by 0.094 ns from
``bist_men`` into ``u_tag0``, through a buffer that hold repair at global
route had swapped for a delay cell. Giving the hold repairs a setup margin
made global route overflow by 20 tracks at the gap's lower mouth. The rows
inside the placement blockages were then cut out of the spares' area, which
routed and left 0.027 ns missing on the tag write data into ``u_tag0``. The
table below lists the trials of that flow. Each was a full build.

=======  ==========  =====  ===========================================
Groups   Tag pipe    Mouth  Result
=======  ==========  =====  ===========================================
22       6           45%    routed, setup -0.027 ns at sign-off's
                            extraction (tag write data)
22       5           45%    global route over by 5 tracks
22       4           45%    global route over by 1 track
22       3           45%    global route over by 1 track
23       6           45%    global route over by 5 tracks
21       6           45%    routed, setup -0.053 ns (``bist_men``)
22       5           40%    global route over by 2 tracks
22       6           40%    routed, setup +0.145 ns
=======  ==========  =====  ===========================================

Every overflow lay at the east end of the gap's lower mouth, the tightest
area of the bank's route before the spares too. The mouth's density was set
to 40% and the groups to 22 with 6 in the tag pipeline. That build failed
sign-off's slew check at two pins, the enable of ``u_fill.u_first_gate``
and its driver, at 2.82 ns against the library's 2.51 ns. The tree builder
had moved the gate about 320 um from the ``o21ai_1`` that drives its enable,
and no slew repair followed the tree. ``repair_design`` now runs after the
tree, ahead of setup repair, and the kept build passed sign-off's slack and
electrical checks.

The route's margin at the mouth stays small. Three of the eight trials
overflowed by one to five tracks, so a later change of netlist or spare
layout can overflow there again.

4. Top level
============

The top's placement inserts 80 groups, 62 on a grid of 271.9 um tiles and
18 by instance path, with 8 in ``u_xbar``, 2 in each bank's miss queue,
writeback buffer and counters, and 2 among ``u_ahb``, ``u_tap`` and
``u_reg_bridge``. The top was then built through its clock tree, routing and
ECO rounds to the final database (``make -f flow/top.mk final spares``, 17
minutes), on the routed bank's views of section 1. The spare check passed
on the final database, so no stage of the top moved, resized, removed or
reconnected a spare.

.. code-block:: text

   Spares: 80 groups (62 on the grid, 18 at hot spots), 1120 cells and 400 ties, 2.44% of 45928 placed cells, moved at most 19.08 um by legalization
   Spares of dcache: 80 groups, 1120 cells and 400 ties, 2.01% of 55818 placed standard cells
   pass  distance: largest distance from a row sample to the nearest group 274.5 um, at (3259.2 1374.0) um, over 156648 samples

A first build with 64 groups read 1.75% at placement, and one with 70
groups read 1.91% at placement and 1.75% on its final database, since the
clock tree and the repairs add some 4,900 cells after insertion. A grid tile
first needed a fifth of its area in rows, and then a tenth. Both left the
35 um memory strip without a group, 1,100.8 and 815.3 um from the nearest
one. A twentieth serves both levels.

The routed top's own figures, from the flow's final report, are a setup
slack of +0.242 ns in ``clk_core`` at the slow corner and a hold slack of
+0.090 ns at the fast corner. Its global route ended 7 tracks over the
reserve and 12 after hold repair, under the top flow's allowance of 20, and
was passed to the detailed router, which left no violation after the ECO
rounds. Release 2.0 asks for no overflow at global route, which this top
does not meet. These figures are of the top's scripts as they stand in this run,
not of the floorplan and routing changes of release 2.0, and the top was not
timed on sign-off's extraction.

5. Proofs, modes and sign-off checks
====================================

The table below lists the checks that were run on the kept build.

=============================================  ================================
Check                                          Result
=============================================  ================================
Floorplan check, placed and final              pass, 52.1% and 53.0%
Floorplan check cases                          6 of 6 rejected, with the new
                                               spare flop on a chain
Spare check, routed bank and routed top        pass
Spare check cases                              4 of 4 rejected
``make -f flow/bank.mk equiv``                 equivalent, both runs
Equivalence cases                              1 of 1 rejected
Clock gating, bank                             96.3%, 94.8% with spare flops
Clock gating, top, placed                      93.9%, 92.1% with spare flops
Scan shift, placed bank                        pass, 2,882 flops on 2 chains
Scan shift, placed top with routed banks       pass, 19,764 flops on 12 chains
Project check cases (``checks-cases``)         7 of 7 rejected
Early sign-off of the placed bank              PASS, 4 of 4
``signoff ... --only equiv,rtl,structure``     PASS, 3 of 3
``signoff ... --only slack,electrical``        PASS, setup +0.327 ns, hold
                                               +0.059 ns
``signoff ... --only placement,goals``         PASS, die 1.5179e+06 um2
=============================================  ================================

The equivalence checker refused the netlist with spares in, because the
enable of a spare clock gate is a constant (``tools/README.rst``, section 4,
gives its message). Its copy of the placed bank leaves out the 22 spare clock
gates, and the other 396 spare cells, the 44 spare flops among them, stay in.
The spare clock gates are thus not covered by that proof. The sign-off
command's equiv and rtl checks read the final DEF with every spare.

Not run: the top's sign-off extraction and timing, its gating share on a
routed netlist, and the sign-off command's other checks at either level
(DRC, LVS, IR drop, crossings and the bench among them). The top's
floorplan, grid and routing scripts change in parallel, so the top's layout
figures here hold only for the scripts of this run.
