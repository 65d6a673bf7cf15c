..
   ===========================================================================
   release_4.rst : release 1.1, make signoff from a clean checkout
   ===========================================================================

#################################################################
release_4: release 1.1, make signoff from a clean checkout
#################################################################

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran from a fresh clone
of commit ``0ba0214`` into an empty build folder, from 03:22 to 04:50 UTC
(88 minutes), with other runs beside it on the same machine for most
of that time. It rebuilt release 1.0's routed bank and top with the frozen
flow, applied the patch of release 1.1 to a copy, built the bank ECO on the
routed bank and the top of release 1.1 on the released top, signed off both
levels of release 1.1 and ran the project's checks on them. make ended
with status 2, because the bank's first sign-off run failed (section 1).

Every layout came out byte for byte as in run release_3 (commit
``7eb328e``): the sha256 of release 1.0's final bank DEF (cdd3d2a4, that of
run release_2), the top's final DEF (a5dd2537), the ECO bank's final DEF,
GDS, netlist, abstract and timing views (ad51dbb1, 00f80ce8, 489afc77,
42ea5b84, and the views), and the top's GDS of release 1.1 (1444f21a).

1. Sign-off
===========

The bank's sign-off run in make failed on its mutant check alone:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   note: survivor 6 (all): bank_miss_record.sv:75: u_tag_pipe.u_record.count is never reset

The record's count is written whenever the record is made, before it is
read, so the mutant changes nothing that any port shows, and no test can
catch it. The command proved it equivalent in run release_3 and left it
undecided here (its proof log ends "Reached limit on the number of
timeframes (8)"), with the same RTL, bench and netlist. The bank was signed
off again on the same build, with ``--record``, before the top's run read
its report:

.. code-block:: text

   SIGNOFF PASS dcache_bank-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dcache_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The mutant check's verdict on that one mutant is therefore not repeatable
between runs of the same inputs. No pending row stands for it, since the
configuration passes, but the fault is the command's, and a later run can
meet it again. The report excerpts are
``signoff/reports/dcache_bank_eco_release_4.txt`` and
``signoff/reports/dcache_eco_release_4.txt``.

Table 1 gives the command's figures of each level.

.. table:: Table 1. Figures of the routed levels, release 1.1

   ==========================  ==============  ==============
   Figure                      dcache_bank     dcache
   ==========================  ==============  ==============
   Setup slack, ns             +0.071          +0.048
   Hold slack, ns              +0.094          +0.072
   Die area, um2               1,505,415       9,728,726
   Cell area, um2              303,560         992,419
   Cells at synthesis          11,417          33,987
   Power, mW (full load)       24.71           136.67
   Accesses per cycle (bench)  3.658           3.658
   Load hit, cycles            9               9
   Mutants                     26 of 30        86.7% (17 of 20 control)
   Lines / branches covered    100% / 100%     99.5% / 96.6%
   Cells added / removed       276 / 17        none
   Cells resized / moved       37 / 10         none
   Nets rerouted               620             none
   ==========================  ==============  ==============

2. Checks of the project
========================

Every check of the project passed on these layouts, and each check's bad
cases were rejected:

- flat timing of the hierarchy, each bank with its own netlist and
  sign-off parasitics, in func, shift and mbist at the slow, typical and
  fast corners: worst setup +0.046 ns (slow), worst hold +0.053 ns (fast),
  within 0.045 ns of the timing through the banks' views on every port
  group;
- clock levels: each bank's register mean 0.129 to 0.144 ns before the
  top's at the slow corner, against 0.30 ns, and the worst boundary
  register pair 0.434 ns apart against 0.60 ns;
- power at the typical corner from the bench's own activity: 136.3 mW at
  full load, 36.0% of it at a quarter load and 4.9% idle (limits 40% and
  15%), and 112.2 mW at full load at the slow corner;
- IR drop of both levels at full-load power: VDD 0.807%, VSS 0.900%
  (0.726% and 0.756% at the top, 0.081% and 0.144% in the bank), against
  1.6%;
- TopMetal2 spacing: no space under 5.0 um beside a line wider than 5.0 um
  over 50.0 um, 114 polygons;
- clock gating: 96.3% of the bank's and 93.9% of the top's flops behind
  clock gates;
- X propagation, the probe bench, and scan shift through both chains of
  the ECO bank (1,448 and 1,434 flops) and all 12 chains of the top, 19,764
  flops in all;
- memory BIST on the routed netlists: March C- passed on all 16 SRAMs, and
  in the planted-fault runs each fault raised only its own SRAM's flag;
- the top's GDS compared with release 1.0's: only the bank cell differs.

3. Not run
==========

Gate-level simulation with delays was not run, as in release 1.0. The
stricter antenna deck of release 1.0's record was not run on the merged GDS
of release 1.1. The hand-off views of release 1.1 were written by
``make handoff-eco`` in run handoff_eco_1, on layouts equal to these, and
not again on this build.
