..
   ===========================================================================
   bank_eco_1.rst : release 1.1 bank ECO on the release's routed bank
   ===========================================================================

##################################################################
bank_eco_1: release 1.1 bank ECO on the release's routed bank
##################################################################

Release 1.1 changes ``dcache_bank`` alone, and is built as an ECO on the
routed bank of release 1.0 (``make layout-bank-eco THREADS=8``,
``flow/eco.mk``). The figures below are those of the final patch
``eco/bounded_refusals.patch`` (sha256 dc6cb6c7, commit ``1658db3``), whose
ECO the release run release_3 rebuilt from a clean checkout with the same
final DEF (sha256 ad51dbb1). The first build of this record, with an earlier
revision of the patch (sha256 8c072eff, without the record's successor),
gave the figures in brackets. The base was rebuilt by the frozen
flow from a clean build folder, and its final DEF has the sha256 of run
release_2 (cdd3d2a414cf43876ff68f9c3905d4f2fd3bdeab69edfbf1583fecf4381e5eb2),
at 4 and at 8 threads. Its GDS and final abstract are also equal to those of
that run. The ECO's final DEF came out the same at 4 and at 8 threads with
the earlier patch (sha256 e8dc7cea).

1. Flow
=======

The netlist stage synthesizes the patched copy (``build/eco/src``) with the
bank's own synthesis rule. It then writes the new netlist in the routed
bank's scan form (``2_netlist.v``). Every flop of the release keeps its cell
from the layout, SCE is on ``scan_en`` and both chains run in the release's
order. New flops are scan flops with SCD open. The layout stage
(``3_layout``) has the routed bank take on that netlist. It then puts the
new flops on the chains, hangs the new clock gates on leaves and builds the
trees below them. The new cells are legalized around the locked cells of the
release, and only the nets whose pins changed are routed again. The repair
round (``4_repair``) sizes and buffers on the sign-off extraction of the
layout, and ``6_final`` writes the database, DEF and netlist.

2. Results
==========

Table 1 compares the release's routed bank with the ECO. Timing is from the
sign-off extraction of each final DEF (``flow/common/timing.mk``). Setup is
func at the slow corner and hold func at the fast corner, which are the
worst of the three modes.

.. table:: Table 1. Release 1.0 and the release 1.1 ECO

   ==================================  ==================  ==================
   Figure                              Release 1.0         ECO
   ==================================  ==================  ==================
   Setup slack, ns                     +0.185              +0.071 (+0.100)
   Hold slack, ns                      +0.090              +0.094 (+0.095)
   Router violations                   0                   0
   Antenna violations (``check``)      0                   0
   Cells, fill left out                16,137              16,396 (16,385)
   Cell area, um2                      299,407             303,560 (303,467)
   Utilization                         52.97%              53.25%
   Scan flops (chain 0, chain 1)       1,426, 1,425        1,448, 1,434
   Clock arrivals, slow corner, ns     1.463 to 1.683      1.464 to 1.695
   Clock arrivals, fast corner, ns     0.597 to 0.686      0.597 to 0.688
   Flops behind clock gates            96.2%               96.3%
   ==================================  ==================  ==================

Table 2 gives the changes against the release, as the ECO's own record
(``reports/final_changes.txt``) and the sign-off command's frozen check
count them.

.. table:: Table 2. Changes against the release's routed bank

   ====================  =====  ==============================================
   Change                Count  Cells or nets
   ====================  =====  ==============================================
   Cells added           276    the gates of the new logic, 31 scan flops, 2
                                clock gates, clock buffers below the gates and
                                the repair round's buffers (270 with the
                                earlier patch)
   Cells removed         17     gates of the release that the new logic
                                replaces (22)
   Cells resized         37     by the repair round (35)
   Cells moved           10     resized or beside new cells, 0.48 to 7.62 um
                                (8)
   Nets rerouted         620    358 in the layout stage, 130 in the repair
                                round, and neighbours that the router moved
                                (622)
   ====================  =====  ==============================================

The layout stage destroyed the wires of 356 nets. The router moved 123
further nets aside for them, none of them a port net. The ports, pin
shapes, pin order and outline are the release's, and the final abstract is
equal to the release's, byte for byte.

The new flops' clock pins arrive 1.503 to 1.674 ns after the clock at the
slow corner, inside the release's spread. The two new gates hang on
``clknet_leaf_8__00274_`` and ``clknet_leaf_18__00274_``, each of which had 7
sinks, as the nearest leaves with room to the gates' flops. The update had
put one of them on ``clknet_leaf_26__00274_``, which already had 8. The new flops
went to the end of each chain, 22 on chain 0 and 9 on chain 1, in
nearest-first order ahead of the scan_out buffer. The new order is
``reports/final_chains.txt``.

3. Timing repair
================

Before the repair round, setup missed on the tag loop, by 1.625 ns with the
final patch. With the earlier patch the report read::

    func   slow   setup     -1.4375       75    -38.614  u_tag0.u_macro/B_DIN[13] <- u_tag_pipe.p2_tag[11]$_DFF_P_/Q

The 75 failing endpoints are the tag SRAMs' write data (46), the
forwarding entry ``u_tag_pipe.f1_entry`` (21), the record's ``successor``
(4) and four others. The new terms join the path after the tag compare.
The release's worst path into that pin reached ``_09067_`` at 5.39 ns, and
the ECO's at 7.98 ns, through four gates of the new logic at the drive of
their synthesis and two gates of the release that the update rewired. One
round of repair_design and repair_timing on the sign-off parasitics closed
setup with 35 sized cells and 34 buffers, and hold held. With the final
patch the round sized, added or moved 74 cells and routed 130 nets again,
and the routed ECO meets setup by +0.071 ns at the slow corner, where the
worst path is the scan enable into the record's match gate.

4. Checks
=========

The following ran on the final ECO of the earlier patch, and again on the
final patch:

- ``make equiv-bank-eco``: ``EQUIVALENT (exit 0)``, final netlist against
  the patched RTL, with the release check's settings.
- ``signoff run signoff/dcache_bank_eco.toml``, in full on the final patch
  in the release run release_3: SIGNOFF PASS, with the frozen check's counts
  of Table 2, DRC and LVS clean, power 24.71 mW and IR drop 0.145%.
- Scan shift through both chains of the ECO netlist (``checks/checks.mk
  scan-shift``): ``SCAN PASS``.
- The clock-gating share of ``checks/gating.tcl`` on both netlists.

5. Failures on the way
======================

- Given the synthesized netlist as it came, the update turned every scan
  flop back into its plain cell and took both chains off (6,903 nets lost
  their wires). The netlist stage now writes the netlist in the layout's
  scan form.
- With the first revision of the patch, synthesis built the reset
  multiplexer on inverted inputs, and the update moved about 210 reset
  pins off the release's reset buffers. The netlist stage puts the
  multiplexer back into the release's form. The current patch synthesized
  in the release's form.
- The clock tree step moved a cell of the release (``_09474_``) by 35 um
  to make room for its buffers. Every cell of the release is now locked from
  before the clock work.
- Locked through the repair, the release's cells were not sized. The repair
  added 343 buffers instead, on port nets too, and the abstract's antenna
  figures changed. The repair now runs free, and the cells go back to their
  places and orientations before legalizing. Without the orientations, two
  cells failed the row check (DPL-0004).
- The router moved five port nets aside (``fill_data[15]``,
  ``wr0_mask[0]`` and three more), which changed the abstract's antenna
  figures. Every wired net is now marked dont_touch for the detailed route.
- The first splice of the new flops moved a shared buffer's input, so that
  ``u_data_path.data_out0[2]``'s logic read the new chain end. Timing and
  routing passed, and the equivalence check failed (``NOT-EQUIVALENT``,
  difference at ``wb_data[2]``). The splice is now at the last buffer whose
  input is shared.

6. Open
=======

- The frozen table's except list names the removed and moved cells of this
  patch, as ``flow/frozen_except.py`` writes them from the ECO's
  ``reports/final_changes.txt``, and must follow the patch.
- The global route of the ECO is incremental and reports no overflow. The
  detailed route ended with no violation.
