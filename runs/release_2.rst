..
   ===========================================================================
   release_2.rst : release 1.0, make signoff from a clean checkout
   ===========================================================================

#################################################################
release_2: release 1.0, make signoff from a clean checkout
#################################################################

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran from a fresh clone of
commit ``d0b395f`` into an empty build folder, from 19:08 to 20:14 UTC
(65 minutes). It built the bank and the top from synthesis to GDS, ran the
sign-off command at both levels in their three modes at the slow, typical
and fast corners with the figures written to ``runs/signoff.csv``, and ran
the project's checks on the routed design. make ended with status 0. The
report excerpts are ``signoff/reports/dcache_bank_release_2.txt`` and
``signoff/reports/dcache_release_2.txt``.

.. code-block:: text

   SIGNOFF PASS dcache_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcache: 30 passed; not applicable: frozen, rebuilt, faults, record

The layouts repeat those of the development builds. The bank's final DEF
has the same sha256 as in bank_signoff_5 and release_1, and the top's last
ECO database as in the build of top_route_2 with the sizing of clock drivers
(commit ``acc0f64``).

1. Sign-off
===========

Table 1 gives the command's figures of each level.

.. table:: Table 1. Figures of the routed levels, release 1.0

   ==========================  ==============  ==============
   Figure                      dcache_bank     dcache
   ==========================  ==============  ==============
   Setup slack, ns             +0.185          +0.048
   Hold slack, ns              +0.090          +0.072
   Die area, um2               1,505,415       9,728,700
   Cell area, um2              299,410         992,420
   Cells at synthesis          11,155          33,987
   Power, mW (full load)       24.61           136.28
   Accesses per cycle (bench)  3.658           3.658
   Load hit, cycles            9               9
   Mutants                     26 of 30        pass
   ==========================  ==============  ==============

The top's clock slew at the typical corner, the one miss of release_1,
passed 33 of 33 items. After the run, ``signoff run --release`` was made at
each level on the same build. The bank's gave ``SIGNOFF PASS dcache_bank:
30 passed``, its figures compared with the recorded ones. The top's first
``--release`` run was started before make had written the top's row and
failed on the record item alone (``runs/signoff.csv has no row for
dcache``). Made again once the row was there, it gave ``SIGNOFF PASS
dcache: 31 passed``, its figures compared with the recorded ones.

.. code-block:: text

   SIGNOFF PASS dcache_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dcache: 31 passed; not applicable: frozen, rebuilt, faults

Both ``--release`` runs are excerpted in
``signoff/reports/release_bars_release_2.txt``.

2. Checks of the project
========================

Every check passed, and each check's bad cases were rejected:

- flat timing of the hierarchy, each bank with its own netlist and
  sign-off parasitics, in func, shift and mbist at the slow, typical and
  fast corners: worst setup +0.046 ns (slow), worst hold +0.051 ns (fast),
  and within 5 ps of the timing through the banks' views on every port
  group;
- clock levels: each bank's register mean 0.139 to 0.154 ns before the
  top's at the slow corner, 0.085 to 0.121 ns at the typical and 0.057 to
  0.102 ns at the fast corner, against 0.30 ns, and the worst boundary
  register pair 0.442 ns apart against 0.60 ns;
- power at the typical corner from the bench's own activity: 136.1 mW at
  full load, 36.0% of it at a quarter load and 4.9% idle (limits 40% and
  15%), and 112.0 mW at full load at the slow corner;
- IR drop of both levels at full-load power: VDD 0.806%, VSS 0.897%
  (0.724% and 0.753% at the top, 0.082% and 0.144% in the bank), against
  1.6%;
- TopMetal2 spacing: no space under 5.0 um beside a line wider than 5.0 um
  over 50.0 um, 114 polygons;
- clock gating: 96.2% of the bank's and 93.9% of the top's flops behind
  clock gates;
- X propagation, the probe bench, and scan shift through both chains of
  the bank and all 12 chains of the top;
- memory BIST on the routed netlists with the kit's SRAM models: March C-
  passed on all 16 SRAMs (2 runs, 226.5 us simulated), and in the
  planted-fault runs each data and address fault raised only its own
  SRAM's fail flag, every SRAM's flag in exactly 2 of 17 runs (1,369.3 us
  simulated), 7,172 cycles of BIST_EN in each run.

Table 2 gives each SRAM's memory BIST result. Planted-fault run r (1 to 16)
holds a data bit of SRAM r-1 and an address bit of SRAM r+5 (modulo 16)
stuck, and run 17 plants none; its fail flags read 0000.

.. table:: Table 2. Memory BIST of each SRAM on the routed netlists

   ====  ==============  ========  ===============================
   SRAM  Place           March C-  Fault runs that raised its flag
   ====  ==============  ========  ===============================
   0     bank 0, tag 0   pass      1 and 11
   1     bank 0, tag 1   pass      2 and 12
   2     bank 0, data 0  pass      3 and 13
   3     bank 0, data 1  pass      4 and 14
   4     bank 1, tag 0   pass      5 and 15
   5     bank 1, tag 1   pass      6 and 16
   6     bank 1, data 0  pass      1 and 7
   7     bank 1, data 1  pass      2 and 8
   8     bank 2, tag 0   pass      3 and 9
   9     bank 2, tag 1   pass      4 and 10
   10    bank 2, data 0  pass      5 and 11
   11    bank 2, data 1  pass      6 and 12
   12    bank 3, tag 0   pass      7 and 13
   13    bank 3, tag 1   pass      8 and 14
   14    bank 3, data 0  pass      9 and 15
   15    bank 3, data 1  pass      10 and 16
   ====  ==============  ========  ===============================

3. Hand-off
===========

``make handoff`` was run on the same build after the sign-off. The memory
pin-order check passed and rejected its swapped-pair case, and the views of
both levels were written with their manifest. The manifest names commit
``d0b395f`` and says the working tree differed in two paths: the routed
picture, which the flow draws into ``doc/images``, and ``runs/signoff.csv``,
which the record run wrote.

4. Not run
==========

Gate-level simulation with delays was not run.
