..
   ===========================================================================
   handoff_eco_1.rst : hand-off views of release 1.1
   ===========================================================================

################################################
handoff_eco_1: hand-off views of release 1.1
################################################

Release 1.1 keeps release 1.0's routed top and changes the bank alone, so
its hand-off takes the release's own view and hand-off rules
(``flow/top.mk``) with the paths of release 1.1: the top of
``build/eco/dcache``, its GDS merged with the ECO bank's, and the bank's
files from ``build/eco/dcache_bank``. ``make handoff-eco`` (in
``checks/eco.mk``) checks the memory pin order of that top, writes its
timing views and constraints again with the bank views of release 1.1, one
corner a session, checks that its abstract equals release 1.0's, and writes
the views to ``build/eco/handoff``. Release 1.0's hand-off was written by
``make handoff`` at the same commit, for the comparison::

   make handoff THREADS=8
   make handoff-eco THREADS=8

Both ran at commit ``a6cd364`` with a clean tree, on the layouts of both
releases, which make found up to date. The top's views, the extractions of
both tops' final DEFs and the check folders were removed first, so that every
view was written in this run. ``make handoff`` took 75 s and ``make
handoff-eco`` 119 s, most of it the extraction and nine view sessions of
each, and for release 1.1 the bad cases of the GDS comparison.

1. Checks
=========

The memory pin order passed on the top of release 1.1, and the top's
abstract came out equal to release 1.0's. Each check rejected its bad case,
two memory pins swapped and one memory pin moved by one track:

.. code-block:: text

   PASS: pin order: 26 pins on the notch's west edge and 182 on its south edge as ordered, ... in build/eco/dcache/6_final.def
   tests/cases/pin_order_swapped.tcl: rejected
   PASS: abstract: build/eco/dcache/views/dcache.lef equals build/dcache/views/dcache.lef
   tests/cases/abstract_pin_moved.tcl: rejected
   FAIL: abstract: build/eco/handoff_checks/cases/abstract_pin_moved.lef differs from build/dcache/views/dcache.lef

The GDS comparison of ``flow/eco_top.mk`` passed before the views were
written, with ``dcache_bank`` the only cell that differs (4,013 shapes and
instances in release 1.0's alone, 11,625 in release 1.1's alone) and
``sg13g2_or4_2`` the only new cell.

2. Manifest
===========

The manifest lists 27 files, 24 views and the three documents, and every
view's source lies in ``build/eco``. The sha256 of every file in the folder
equals its line (``sha256sum -c``). Its first lines are these:

.. code-block:: text

   commit  a6cd3649461c52847a632b31aa31b802f00e1527
   tree    clean
   release 1.1, patch eco/bounded_refusals.patch sha256 dc6cb6c73f1c277686a5057490beeac1c6b37812781770d1d5674bbf7e1642c3

Release 1.0's manifest, written by the same rules with no release given,
has no release line. ``make handoff`` was also run at the commit before
these rules (``740c2de``). Against that manifest, this run's differs in the
commit, in the sum of the integration notes, which gained the hand-off
paragraph of release 1.1, and in the sums of the top's three SPEF files,
which were extracted again. Both extractions equal release_2's but for the
``*DATE`` line.

3. Comparison with release 1.0
==============================

Table 1 compares each file of the two hand-offs, byte for byte.

.. table:: Table 1. Files of release 1.1 against release 1.0

   =========================================  ========  ======================================================
   File                                       Result    Cause
   =========================================  ========  ======================================================
   ``dcache/dcache.gds``                      differs   the bank cell only, as in section 1
   ``dcache/dcache.lef``                      equal     outline and pins of release 1.0
   ``dcache/dcache_CORNER.lib``               differs   17 of 1,801 pins at each corner, from the bank views
   ``dcache/dcache.v``                        equal     the released top's netlist
   ``dcache/dcache_CORNER.spef``              differs   only in the ``*DATE`` line of the extraction
   ``dcache/dcache_MODE.sdc``                 equal     written from the same layout and constraints
   ``dcache_bank/dcache_bank.gds``            differs   the ECO bank's layout
   ``dcache_bank/dcache_bank.lef``            equal     the ECO flow holds it to the release's
   ``dcache_bank/dcache_bank_CORNER.lib``     differs   531 of 532 pins at each corner, all but ``test_mode``
   ``dcache_bank/dcache_bank.v``              differs   16,141 to 16,400 instances, fill left out
   ``dcache_bank/dcache_bank_CORNER.spef``    differs   16,326 to 16,585 nets
   ``dcache_bank/dcache_bank_MODE.sdc``       equal     the same ports, clocks and reference register
   documents                                  equal     the same commit
   =========================================  ========  ======================================================

The top's timing views differ only where a path of the model reaches into a
bank. Table 2 gives the changes at the slow corner, release 1.1 less
release 1.0, over every table entry. Typical and fast change in the same
pins, by less.

.. table:: Table 2. Pins of the top's slow view that differ

   ============================  =====================  ====================
   Pin                           Arc                    Change, ns
   ============================  =====================  ====================
   ``clk_core``                  min clock tree path    +0.0066
   ``scan_in[0]`` to ``[7]``     hold                   +0.0078 to +0.0095
   ``scan_in[0]`` to ``[7]``     setup                  -0.0086 to -0.0070
   ``scan_out[0]`` to ``[7]``    clock to output        -0.613 to +0.273
   ============================  =====================  ====================

The model times the top's scan ports 0 to 7 to flops inside the banks. The
bank's clock arrivals moved by 10 ps (mean 1.6022 to 1.6126 ns at the slow
corner, in the ECO flow's clock report), which moves the clock tree path
and the checks at the scan inputs. The ECO put 31 new scan flops into the
bank's two chains (22 and 9), and the bank's own views show the same change
at its scan outputs (``scan_out[0]`` 3.229 to 2.723 ns and ``scan_out[1]``
3.410 to 3.556 ns at the first entry). The engine, memory and AHB ports are
registered in the top, and their arcs are unchanged.

The top's SPEF files have the same content as release 1.0's. Each
extraction writes its time in the ``*DATE`` line, so their sums differ, as
the SPEF sums of release_2's hand-off differ from this run's release 1.0.
Apart from that line and the two documents edited since, the release 1.0
hand-off of this run equals release_2's file for file.

4. Not run
==========

No sign-off run was made on these files, and release 1.1 is not declared
by this run. The layouts were not built from a clean checkout here: they
were copied from another build folder of this repository and found up to
date by make. The files were not read by a chip-level flow.
