..
   ===========================================================================
   bank_outline_1.rst : bank outline at 52%, edge keep-in, output registers
   ===========================================================================

##############################################################
bank_outline_1: outline at 52%, clean edge, output registers
##############################################################

The bank was rebuilt from synthesis on the frozen RTL with three changes:
an outline sized on the placed cells and SRAMs, a keep-in that holds the
bank's own wiring off its outline with an abstract that says so, and the
registers of the registered outputs placed under their pins. Every build
below was made with 6 threads in ``build/h6_bank`` or a trial folder below
it. The kept build went through global and detailed routing, the final
database, GDS, the three timing views and the abstract, and was given to
the sign-off command in parts (section 5).

1. Outline
==========

The floorplan sized the core from the synthesized cell area, so the placed
bank sat at 53.8% and the routed one at 54.8% (runs bank_route_3 and
bank_signoff_2). It now scales the synthesized cell area by the growth that
placement gave at the frozen RTL (``placed_growth``, 279,833 um2 placed from
252,704 um2 synthesized, run bank_route_3) and sizes the core for 52% of
that plus the SRAMs, in whole rows. The width stays 1,650.24 um.

The core now stands inside the outline (section 2). The rows count from the
bank's origin, and the floorplan snapped a core margin of 1.26 um at the
south edge up to a whole row, which dropped a row, so the south margin is
set to one row (3.78 um). The west, east and north margins are 0.96, 0.96
and 1.26 um. The tag SRAMs' pin edges stay on a gcell line (y = 655.2 um),
and the east tag SRAM's gap-side edge stays at x = 921.6 um.

.. code-block:: text

   Floorplan: cells 252704 um2 synthesized, 279744 um2 expected placed, macros 492738 um2
   Floorplan: core 1648.32 x 903.42 um (239 rows), bank 1650.24 x 908.46 um (1499177 um2), utilisation 51.9% expected placed
   Placed: cell area 280261 um2, macro area 492738 um2, core 1489125 um2, utilisation 51.9%

The floorplan check (``flow/check_floorplan.tcl``) reports the utilisation
as placed cells and SRAMs over the core, and now holds it within two points
of 52% (it allowed two below and five above). In the kept build it read
51.9% placed and 53.2% routed. The outline's goal on die area allows up to
1,545,000 um2, so about 24,000 um2 more placed cells (246 rows) still fit
it at 52%.

2. Edge keep-in and abstract
============================

The nine Metal2 and Metal5 faults of top_signoff_1 lie at the TopMetal1
straps at x = 12.6 and 1,625.4 um of the bank's frame. There the via stack
from the top rail up to the strap is centred on the bank's edge, so its
pads reach 0.31 um past the outline on Metal5 and 0.15 um on Metal2, while
the abstract's blockages were cut back to the outline. The top's router
kept its spacing from the blockage edge and so ran closer to these pads
than the rules allow. The routed bank of bank_route_3 also had signal wires
and vias within about 0.3 um of the pin edge on Metal2 and Metal3, and the
west SRAMs and their Metal5 straps flush with the west edge.

The bank's wiring is now held 0.60 um inside its outline, the widest
spacing of the technology's tables for Metal1 to Metal5. The core margins
keep rails, via stacks, cells and SRAMs inside that line, and routing
blockages 0.60 um deep on Metal1 to Metal5 along every edge keep the
router's wires inside it. On Metal4 the north blockage opens over each pin,
0.24 um wider on each side. The pins are 1.5 um deep (0.8 before), so that
a via onto a pin lands on a Metal3 or Metal5 track beyond the blocked
depth. The abstract keeps the layers that the tool finds occupied and sets
each blockage back to the 0.60 um line.

.. code-block:: text

   Keep-in: 552 routing blockages 0.60 um deep on Metal1 to Metal5, 532 pin openings
   abstract: blockages on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, 0.60 um inside the outline

The floorplan check gained two items. ``edge_keep_in`` collects every shape
within 5 um of the outline (the wires and vias of every net, and the pins
and obstructions of the cells and SRAMs) and fails on any part of one that
lies nearer than 0.60 um, except on a pin of its own net. ``abstract_cover``
fails on any such shape on a routing layer that the abstract named in
``CHECK_ABSTRACT`` leaves uncovered. Table 1 gives its runs.

.. table:: Table 1. Edge checks

   ==============================================  =============================================  =======
   Input                                           Result                                         Verdict
   ==============================================  =============================================  =======
   Kept build, routed DEF and final abstract       0 of 27,050 shapes nearer than 0.60 um;        pass
                                                   0 of 24,204 outside the blockages
   Kept build, placed DEF (the CI check)           0 of 13,856 shapes nearer than 0.60 um         pass
   Routed bank of bank_route_3 and its abstract    10,655 shapes nearer; 1,364 outside the        fail
                                                   blockages, among them the VSS stack's Metal5
                                                   pad (1,624.67, 869.09) to (1,626.13, 869.71)
   Kept placed DEF with a VSS strap 0.3 um from    1 shape nearer: VSS Metal3 (100.0, 0.3) to     fail
   the south edge                                  (200.0, 0.5)
   Kept placed DEF with every fourth cell taken    utilisation 47.2%                              fail
   out
   ==============================================  =============================================  =======

The top level was not rebuilt on this abstract, so it is not shown that the
top's DRC faults at the banks' edges are gone, nor that the top's router
reaches every pin through the abstract.

3. Output registers
===================

The registered outputs missed their budget by up to 0.151 ns (19 ``wb_data``
outputs, run bank_signoff_2) because global placement put each register
beside the logic that feeds it, a mean 113 um from its pin. After global
placement, every register that drives an output port, directly or through
buffers, is now moved into the top rows under its pins and legalized there.
That covers 200 registers, every registered output but the two scan
outputs, six rows deep. In the routed bank they lie a mean 19.5 um and at
most 41.7 um from their pins (112.9 and 642.9 um in bank_route_3), and the
worst output meets its budget by 0.192 ns at sign-off.

In build 7 one of them, ``u_fill.fill_ready``, stood 7 um from its pin
after placement and 207 um after the global route stage's hold repair. Its
output still met the budget, the kept build did not show it, and its cause
was not looked into.

4. Builds
=========

Table 2 lists the builds. The first overflow is that of the first full
route, the second that of the route after hold repair. Builds 1 to 6 are of
the first outline (1,650.24 x 905.94 um, 238 rows, the south margin not yet
a whole row) with the TopMetal1 straps at their old offset. Setup is the
sign-off command's figure where it was run.

.. table:: Table 2. Builds

   ===  ===============================================  =========  ===============================  ==========
   No.  Change                                           Overflow   Overflowing gcell, um            Setup, ns
   ===  ===============================================  =========  ===============================  ==========
   1    outline, keep-in, register moves, density 0.62   2          (892.8, 648.0), (907.2, 648.0)   n/r
   2    build 1 without the register moves               0, then 1  (892.8, 626.4)                   n/r
   3    build 1, density 45% for 43.2 um below the gap   0, then 1  (914.4, 648.0)                   n/r
   4    build 3, placement density 0.55                  0, 0       none                             -0.571 (1)
   5    build 3, placement density 0.50                  1          (914.4, 633.6)                   n/r
   6    build 3, placement density 0.58                  2          (914.4, 626.4), (914.4, 640.8)   n/r
   7    outline of 908.46 um, strap offset 5.0 um,       0, 0       none                             -0.359
        density 0.55
   8    build 7, density 0.62                            0, then 1  (928.8, 648.0)                   n/r
   9    build 7, density 0.58                            0, 0       none                             n/r
   10   build 7, density 0.50                            0, 0       none                             n/r
   11   build 7, supply stacks removed only for their    0, 0       none                             -0.535
        Metal4 pads beside pins
   12   build 11, density 0.58                           0, 0       none                             -0.350
   13   build 11, density 0.50                           0, 0       none (kept)                      -0.325
   ===  ===============================================  =========  ===============================  ==========

(1) The flow's own extraction. Build 4 missed setup on the BIST inputs to
the SRAMs' BIST pins, behind 501 hold buffers.

Every overflow of builds 3 to 6 lay in the gcell column just west of the
east tag SRAM (x = 914.4 to 921.6 um), below its pin edge. A TopMetal1 strap
ran down that column (x = 919.8 to 922.0 um), and its via stacks close
Metal3 and Metal5 tracks at every rail. With the strap offset at 5.0 um the
straps lie about 7 um from both tag SRAMs' gap-side edges, and from build 7
on every density from 0.50 to 0.58 routed clean.

Build 7 was given to the sign-off command on the layout checks of
section 5, and it passed DRC, LVS and the outline goal but failed IR drop
on VDD: 0.68%, against 0.6%, along the top rail. Its drop rose evenly to
the middle of the edge, because the supply stacks on that rail were removed
wherever any of their pads, TopMetal1 included, came near a Metal4 pin, and
that left the rail fed from its two ends. The rail of bank_route_3 was fed
the same way, and it read 0.33% on VSS. The stacks are now removed only
where their Metal4 pads come near a pin (16 of 31), and build 11 read
0.11% on VDD.

The setup miss moved between -0.325 and -0.535 ns over builds 7, 11, 12
and 13, which differ little in layout. Every miss is an input port path
into a clock gate's enable or a queue counter (``rsp_ready`` to the
response FIFO's entry gates, ``wr0_valid`` to the request queue's entry
gates), which the pending list holds. The input budget counts from the
registers' mean clock arrival, and the gate's own clock pin lies about
0.47 ns earlier in the tree in build 11, so the figure follows the clock
tree more than the floorplan. Density 0.50 was kept because it routed
clean in builds 10 and 13 and left the smallest miss.

5. Results
==========

The kept build routed with no overflow in either full route and no
violation in detailed routing.

.. code-block:: text

   Total          1205284        196374           16.29%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (892.8, 648.0) (921.6, 676.8) um: 106% of what detailed routing can fill; 0.2% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off command was run with ``--only`` and 6 cores on a copy of the
bank's configuration whose three file paths name this build, so it is no
sign-off. Bench, mutants, coverage, gate-level simulation, the RTL
comparison, crossings, the constraint checks and power were not run.

.. code-block:: text

   OPEN  slack        61 of 63 items passed, 72 s
         fail setup/func/slow_1p08V_125C: -0.32466 ns (at least 0), rsp_ready to u_responses.g_entry[4].u_gate.u_cell/GATE; 212 of 9491 endpoints miss, by 14.5 ns in all
   PASS  ir           2 of 2 items passed, 205 s
   PASS  lvs          11 of 11 items passed, 264 s
   PASS  drc          3 of 3 items passed, 697 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL dcache_bank (not signed off): 16 passed; open: slack

Size, structure, placement, grid, antennas, equivalence, parasitics,
corners, the electrical limits, macros, routing and clocks passed too.
Table 3 compares the kept build with bank_route_3 and bank_signoff_2.
Times are ns, setup at the slow corner and hold at the fast corner.

.. table:: Table 3. Before and after

   ==================================  ======================  ======================
   Figure                              bank_route_3            bank_outline_1
   ==================================  ======================  ======================
   Outline, um                         1,650.24 x 869.4        1,650.24 x 908.46
   Die area, um2                       1,434,719               1,499,177
   Core, um                            the outline             1,648.32 x 903.42
                                       (230 rows)              (239 rows)
   Utilisation, placed and routed      53.8%, 54.8%            51.9%, 53.2%
   Tag SRAM origins, um                (0, 619.2),             (0.96, 655.2),
                                       (921.6, 619.2)          (921.6, 655.2)
   Pin strip, um                       113.23                  116.29
   Between the SRAM rows, um           427.86                  460.08
   Placement density                   0.62                    0.50
   Placed cells, cell area um2         14,007, 279,833         14,078, 280,261
   Hold buffers at global route        215                     615
   Tightest area at global route       112%                    106%
   Setup, routed, flow's extraction    -0.338                  -0.251
   Hold, routed, flow's extraction     +0.061                  +0.093
   Setup at sign-off                   -0.360 (234 endpoints,  -0.325 (212 endpoints,
                                       18.74 ns)               14.5 ns)
   Output setup at sign-off            -0.151                  +0.192
   Hold at sign-off                    +0.062                  +0.080
   IR drop at sign-off                 0.33% (VSS)             0.07% (VDD), 0.11% (VSS)
   Clock latency, skew at sign-off     1.730, 0.336            1.797, 0.275
   Wire length at sign-off, m          1.321                   1.421
   Bank shapes nearer than 0.60 um     10,655                  0
   to the outline
   ==================================  ======================  ======================

6. Open points
==============

- Setup still misses on the same port paths as in bank_signoff_2, and the
  figure moved by 0.2 ns between near-alike builds.
- The top level has not been rebuilt on the new outline and abstract, so it
  is not shown that the top's DRC faults at the banks' edges are gone, nor
  that the top's router reaches every pin through the abstract.
- The abstract check runs only where an abstract is named in
  ``CHECK_ABSTRACT``. The flow's own ``check`` target names none, so CI
  judges the keep-in but not the abstract.
- The bad inputs of Table 1 are kept with the build, not in
  ``tests/cases``.
- The gap's mouths are still near full: density 0.62 overflowed by a track
  after hold repair (build 8).
- The specification still gives the 869.4 um outline, a strip of 113.2 um,
  0.8 um pins, the floorplan check's old band and placement at 0.62, and
  does not describe the keep-in, the core margins or the strap offset.
