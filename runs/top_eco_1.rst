..
   ===========================================================================
   top_eco_1.rst : released top timed with bank views of release 1.1
   ===========================================================================

#####################################################################
top_eco_1: the released top timed with the bank views of release 1.1
#####################################################################

Release 1.1 changes the bank alone, and keeps its pins and abstract. The
top's routed layout of release 1.0 is therefore taken as it is and timed
again with the bank's new views, in every mode at the slow, typical and fast
corners, by the release's own extraction and timing sessions
(``flow/common/timing.mk``). A top ECO stage, the release's sizing round on
the released top, runs only where that timing misses. The top's GDS is then
merged with the ECO bank's GDS and compared cell by cell with release 1.0's.
The rules are in ``flow/eco_top.mk``, the paths of release 1.1 in
``flow/eco_sources.mk``, and the targets in ``checks/eco.mk``::

   make layout-top THREADS=8
   make eco-layout-top eco-signoff-checks eco-signoff-power eco-signoff-mbist THREADS=8 ECO_PATCH=PATCH

The bank's routed files of release 1.1 were not yet written by the bank's
ECO flow when this run was made. The files at ``build/eco/dcache_bank`` had
the sha256 of release 1.0's routed bank (Table 1), so every figure below is
that of release 1.0's bank taken through the rules of release 1.1. The
patch given as ``ECO_PATCH`` held the bank's RTL change (``bank_decision``,
``bank_tag_pipeline`` and the new ``bank_miss_record``) and the design
descriptions' line for the new file, with no bench change. All of it must
be run again on the ECO bank.

1. Release 1.0's layouts
========================

``make layout-top THREADS=8`` built the bank and the top to GDS in 23
minutes. Table 1 gives the sums of its final files, which equal those of
the build of run release_2.

.. table:: Table 1. sha256 of the final files, first 16 digits

   ========================  ================  ================
   File                      This build        release_2
   ========================  ================  ================
   Top, final DEF            a5dd253739d02ce9  a5dd253739d02ce9
   Top, merged GDS           ba4341c798095792  ba4341c798095792
   Bank, final DEF           cdd3d2a414cf4387  cdd3d2a414cf4387
   Bank, GDS                 db47d65797348cc5  db47d65797348cc5
   Bank, slow timing view    df494f89d98f8535  df494f89d98f8535
   Bank, abstract            42ea5b84d8475eb0  42ea5b84d8475eb0
   ========================  ================  ================

2. Timing of the released top
=============================

The released top was extracted once and timed in nine sessions. With the
GDS and its comparison, the run took 9 minutes at 8 threads. No mode and corner missed, so no top ECO stage ran
and the released files are the top of release 1.1. Table 2 gives the worst
slack of each corner. Func and mbist read the same figures, and shift
closes with at least 2.9 ns of setup.

.. table:: Table 2. Worst slack of the released top, func and mbist

   ======  ==========  =========  ==================================================
   Corner  Setup, ns   Hold, ns   Worst setup endpoint
   ======  ==========  =========  ==================================================
   slow    +0.0479     +0.2399    ``u_xbar.g_out[1].u_register.wr0_payload[14]``
   typ     +1.9151     +0.1341    ``u_xbar.g_landing[3].u_landing.count[1]``
   fast    +2.7833     +0.0725    ``u_xbar.g_landing[3].u_landing.count[1]``
   ======  ==========  =========  ==================================================

.. code-block:: text

   misses 0
   top ECO stage: none
   eco_top: no miss, the released top is taken as it is

``signoff run signoff/dcache_eco.toml --only frozen,timing`` (its own
``--out``) gave the same figures, with setup +0.047907 ns and hold +0.072469
ns, and passed parasitics, electrical, corners, slack (72 of 72), clocks,
constrained, exceptions and sdc. The frozen check did not run:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself

With no top ECO stage the top's final DEF is release 1.0's, byte for byte,
and the command does not compare a layout with itself. The check stays
failed at the top for as long as no top ECO stage runs.

3. Top ECO stage, trial
=======================

To run the stage's rules, a trial in ``build/eco_trial`` took a copy of the
bank's slow timing view with 0.80 ns added to every clock-to-output delay,
made outside the repository. The timing then missed in func and mbist at
the slow corner (two endpoints, worst -0.0145 ns at
``u_fill_router.fill_data[57]`` from ``u_bank0/fill_ready``), and the
sizing round ran. Table 3 gives the result.

.. table:: Table 3. Top ECO stage of the trial

   ==================================  ==========  ==========
   Figure                              Before      After
   ==================================  ==========  ==========
   Setup, slow corner, ns              -0.0145     +0.0589
   Hold, fast corner, ns               +0.0725     +0.0725
   Cells added / resized / moved       n/r         46 / 14 / 0
   Nets routed again                   n/r         192
   Router violations                   n/r         0
   ==================================  ==========  ==========

The trial's GDS differed from release 1.0's in the top cell alone (1,283
shapes and instances only in release 1.0's, 2,155 only in the trial's),
and the frozen check of ``signoff/dcache_eco.toml`` passed 11 of 11 items
on it. The same check with the netlist, the base layers and Metal1 to
Metal5 kept had failed on the sizes, the fill and the rerouted wires, so
those are left out of the table. The trial's run took 13 minutes.

4. GDS of release 1.1
=====================

The top's GDS merged with the files at ``build/eco/dcache_bank`` has the
same sha256 as release 1.0's (``ba4341c7...``), and the comparison found no
cell that differs:

.. code-block:: text

   Before: build/dcache/dcache.gds, 404 cells
   After:  build/eco/dcache/dcache.gds, 404 cells
   Cells that may differ: dcache_bank
   PASS: GDS compare: the two GDS hold the same cells and shapes
   top_moved: FAIL: GDS compare: 1 differences outside dcache_bank: dcache differs
   top_new: FAIL: GDS compare: 2 differences outside dcache_bank: dcache differs; case_marker (in dcache) is in the second GDS alone
   bank_added: PASS: GDS compare: 1 cells differ, all among dcache_bank

Its bad cases, a top shape moved by one database unit and a new cell in the
top, were rejected, and a shape added inside the bank passed.

5. Checks of the project
========================

The checks ran unchanged in ``build/eco/tree``, which holds the patched
``rtl/`` and ``tb/``, on the netlists and views at ``build/eco``. Flat
timing and the clock levels read the sign-off exports of the top's partial
run above and of a ``--only timing`` run of ``signoff/dcache_bank.toml``,
since no run of the bank's configuration of release 1.1 existed. The power
check was pointed at the same two runs for its IR share::

   make eco-signoff-levels -o eco-signoff-top THREADS=8 ECO_PATCH=PATCH \
        ECO_TOP_SIGNOFF=build/signoff/top_eco_try ECO_BANK_SIGNOFF=build/signoff/bank_timing_try

Table 4 gives the results.

.. table:: Table 4. Checks on the files of build/eco

   ==============================  ======  ==================================================
   Check                           Result  Figure
   ==============================  ======  ==================================================
   Clock gating, bank / top        pass    96.2% / 93.9%
   X propagation, patched RTL      pass    XPROP PASS
   Probe bench, patched RTL        pass    idle, crossing, resets, mbist, bist_faults
   Scan shift, bank                pass    2 chains, 2,851 flops
   Scan shift, top                 pass    12 chains, 19,640 flops
   Power, typical corner           pass    136.08 mW full load, 36.0% quarter, 4.9% idle
   Power, slow corner              pass    111.96 mW full load
   IR of both levels               fail    the reports read hold no ir check
   Flat timing, 9 sessions         pass    setup +0.046 ns (slow), hold +0.051 ns (fast)
   Clock levels, 9 sessions        pass    bank means 0.139 to 0.154 ns ahead (slow)
   TopMetal2 spacing               pass    no fault, 114 polygons
   Memory BIST, routed netlists    pass    16 SRAMs, each fault flag in 2 of 17 runs
   ==============================  ======  ==================================================

Every bad case of these checks was rejected. The IR share reads each
level's sign-off report of release 1.1 under its configuration's name, and
the partial runs above hold no ir check, so it failed. It needs the whole
runs of both levels.

6. Levels check of the top
==========================

The top's ``levels`` check reads the bank's run at the report that its
``[[macro]]`` names, ``build/signoff/dcache_bank_eco/report.json``, the
default folder of ``signoff/dcache_bank_eco.toml``. Without that run it
failed (``macro.report: there is no file
build/signoff/dcache_bank_eco/report.json``). Pointed by ``-D bank_report``
at release 1.0's bank report, whose GDS has the same sum as the files used
here, it passed, although the top's design reads the patched RTL. The
check is therefore held by the GDS here, and the bank's configuration of
release 1.1 must read the same RTL files, ``build/eco/dcache_bank.json``.

7. Not run
==========

The whole sign-off of either level of release 1.1, the bank's ECO and its
files, the IR share, the hand-off views and the stricter antenna deck were
not run. The bench change of release 1.1 was not part of the patch used.

8. With the ECO bank
====================

The same rules were run again with the ECO bank of release 1.1 in place of
the release's bank files (``make eco-layout-top``, on the bank of run
bank_eco_1 with the final patch). The released top, timed with the 1.1
bank views in every mode at the three corners, met setup by +0.048 ns
(func, slow) and hold by +0.072 ns (func, fast), the figures of release
1.0, so the decision file read ``misses 0`` and no top ECO stage ran::

   func   slow   setup      0.0479        0      0.000  u_xbar.g_out[1].u_register.wr0_payload[14]$_DFF_P_/D <- u_xbar.g_in[0].u_buffer.eligible_q[2][1]$_DFF_PP0_/Q
   func   fast   hold       0.0725        0      0.000  u_tap.u_acknowledge_sync.stage2_q$_DFF_PN0_/D <- u_tap.u_acknowledge_sync.stage1_q$_DFF_PN0_/Q

The merged GDS differed from release 1.0's in the bank cell alone
(``PASS: GDS compare: 1 cells differ, all among dcache_bank``), and the
comparison's bad cases were rejected. The top's frozen table was then set
against release 1.0's netlist, because the check refuses a start DEF that
equals the final one byte for byte, which it does when no top ECO stage
runs. The full sign-off of this top and the checks of sections 5 and 6 ran
in the release runs (release_3 and release_4).
