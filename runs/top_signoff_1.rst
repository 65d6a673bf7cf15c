..
   ===========================================================================
   top_signoff_1.rst : whole sign-off run of the routed top
   ===========================================================================

############################################
top_signoff_1: routed top, whole sign-off
############################################

The routed top of top_route_1 (layout of commit ``1517c25``, RTL of commit
``67f462e``) was given to the sign-off command whole, in its three modes at
the slow, typical and fast corners, with 8 cores, against the bank of
bank_signoff_2. It ended in FAIL. The report excerpt is
``signoff/reports/dcache_signoff_1.txt``, and Table 1 gives each item that
did not pass.

.. table:: Table 1. Items of the run that did not pass

   ===========  ===========================================================  ==============================
   Check        Figure                                                       Since
   ===========  ===========================================================  ==============================
   structure    22 AHB data inputs unread and not listed (a pattern with     listed by name, passes
                ``?`` matched nothing)
   crossings    369 crossings with no entry                                  listed by scheme, passes
   drc          9 spacing faults, Metal2 and Metal5, along the banks' pin    open
                edges at y = 873.4 um
   slack        setup -0.612 ns at the slow corner, credit counter to        open
                bank 3's ``wr0_wdata``, 627 endpoints, -173.1 ns; hold
                -0.55 ps at the fast corner, ``eng1_req_thread[0]``
   levels       open: the bank's run is open                                 open
   record       no row in ``runs/signoff.csv``                               open
   ===========  ===========================================================  ==============================

Structure and crossings were run again on the same layout with the entries
added (``--only structure,crossings``), and both passed. The DRC faults lie
where the top's wires pass the bank's edge: the bank's abstract had its
blockages cut back to the outline on every layer so that the pins could be
reached, and the top's wires then ran closer to the bank's own edge shapes
than the spacing rules allow. Cutting back only the pin layers (Metal4 and
TopMetal1) was tried: the top then routed clean once more, but the ECO's
reroute beside bank 2's north-west corner, where the crossbar's wires turn
into the band, kept 17, 9, 6 and 7 violations over four rounds with the
wires of the offending nets taken away each time, so the change was taken
back and the faults stay listed.

The flow's own extraction read the same layout at +0.056 ns; sign-off reads
the kit's extraction rules, the technology LEF's cut resistances and
capacitance 12% over nominal at the slow corner. A trial ECO that repaired
on wires extracted that way, from the routed layout before the ECO, read
-1.64 ns before and -1.55 ns after its repair and reroute, so it was not
kept. The setup misses are the crossbar's credit loop and write ports across
the L to bank 3, which the design review's finding P1 foresaw, and the
boundary budgets of the bank.

.. code-block:: text

   FAIL  slack        67 of 72 items passed, 296 s
         fail setup/func/slow_1p08V_125C: -0.61179 ns (at least 0), u_xbar.g_credit[2].u_credit.issued$_DFF_PP0_/Q to u_bank3/wr0_wdata[38]; 627 of 14349 endpoints miss, by 173.1 ns in all
   PASS  lvs          10 of 10 items passed, 609 s
   PASS  ir           2 of 2 items passed, 711 s
   PASS  power        5 of 5 items passed, 347 s

Figures of the run: power 122.98 mW at the typical corner (the banks at
24.27 mW each from their own run), IR drop 0.72% (8.6 mV), clock latency
3.64 ns and skew 0.38 ns at the top's registers, clock-pin slew 147 ps,
port skew 0.22 ns, 27,668 cells synthesized, utilisation 70.9% over the core
with the banks.

The project's own checks on the same layout and the run's outputs:

.. table:: Table 2. Project checks on the routed design

   ==================  =====================================================  ======
   Check               Result                                                 Verdict
   ==================  =====================================================  ======
   scan-shift-top      all 12 chains, 17,984 flops, no bit differs            pass
   gating              bank 96.6%, top 93.7% of flops behind clock gates      pass
   power-shares        full load 127.07 mW, quarter load 30.9%, idle 2.5%     pass
   ir-share            VSS 0.718% + 0.328% = 1.046%, VDD 0.833%, limit 1.6%   pass
   tm2-spacing         109 TopMetal2 polygons, no fault                       pass
   flat-timing         setup -0.544 ns (slow), hold -0.126 ns (fast), func    fail
   clock-levels        banks' mean 0.35 to 0.43 ns before the top's at the    fail
                       slow corner (limit 0.30), boundary pairs 0.68 ns
                       (limit 0.60)
   ==================  =====================================================  ======

The flat hold misses run from the core reset's synchronizer into bank 3's
registers, which the bank's view does not show; the clock balance between
the levels is the tree's, which balances the top's registers against the
views' internal delay. Not run on this layout: the reset check (``xprop``),
which is an RTL simulation.

The layout of record was rebuilt from the scripts of commit ``412fec5`` after
the trial was taken back: the routed netlist came out byte for byte the same
(sha256 6783d3fc), with the same ECO (655 cells, 1,196 nets) and the same
flow slacks.
