..
   ===========================================================================
   README.rst : table of the implementation runs
   ===========================================================================

####################
Implementation Runs
####################

Each row below is a run that decided something, failed ones included. Times
are ns at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty, ideal clocks, scan flops in place. Hold is at the slow corner
unless the record says otherwise. Overflow is the global router's total over
Metal2 to Metal5. DRC is not counted before detailed routing (n/r). Each run
has a record of the same name in this folder.

The RTL is frozen at commit ``67f462e``: the runs from bank_route_3 and
top_place_9 on are of that RTL, and a later RTL change is recorded here with
the report, review or failing test that calls for it.

.. table:: Table 1. Runs

   ====================  ===========  ============  ========  ==========  ========  ==========  =====  ==========  =======
   Run                   Level        Stage         WNS       TNS         Hold      Overflow    DRC    Area um2    Cells
   ====================  ===========  ============  ========  ==========  ========  ==========  =====  ==========  =======
   bank_synth_1          dcache_bank  synthesis     -0.007    n/r         n/r       n/r         n/r    718,264     11,239
   bank_place_1          dcache_bank  placement     +0.205    0.000       -0.539    n/r         n/r    296,489     14,773
   bank_place_2          dcache_bank  placement     -0.287    -10.608     n/r       n/r         n/r    278,095     13,924
   bank_place_3          dcache_bank  placement     -0.167    -1.840      n/r       n/r         n/r    279,586     13,992
   bank_route_1          dcache_bank  routing       -0.927    n/r         +0.0065   3,708       31     n/r         n/r
   bank_signoff_1        dcache_bank  GDS           -0.935    -63.96      +0.044    0           0      314,490     14,001
   bank_route_2          dcache_bank  global route  n/r       n/r         n/r       1           n/r    n/r         n/r
   bank_route_3          dcache_bank  GDS           -0.338    n/r         +0.061    0           0      279,833     14,007
   bank_signoff_2        dcache_bank  sign-off      -0.360    -18.74      +0.062    0           0      279,833     14,007
   bank_outline_1        dcache_bank  sign-off      -0.325    -14.5       +0.080    0           0      280,261     14,078
   bank_signoff_3        dcache_bank  sign-off      +0.620    0.000       +0.088    0           0      282,194     14,512
   bank_signoff_4        dcache_bank  sign-off      +0.620    0.000       +0.088    0           0      282,194     14,512
   mutants_1             both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   mutants_2             dcache       function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   queue_depth           both         synthesis     n/r       n/r         n/r       n/r         n/r    n/r         10,462
   crossing_model        both         model         n/r       n/r         n/r       n/r         n/r    n/r         n/r
   top_place_1           dcache       placement     -2.14     -1,298.9    n/r       148% M2     n/r    697,058     37,470
   top_place_2           dcache       placement     -1.14     -196.0      n/r       426,981     n/r    754,117     42,462
   top_place_3           dcache       placement     -1.04     -141.1      n/r       435,049     n/r    n/r         n/r
   top_place_4           dcache       placement     -2.04     -241.8      n/r       709,002     n/r    n/r         n/r
   top_place_5           dcache       placement     -0.20     -0.20       +0.23     416,403     n/r    771,913     43,263
   top_place_6           dcache       placement     -0.34     -3.09       n/r       n/r         n/r    n/r         n/r
   top_place_7           dcache       placement     -0.31     -1.27       +0.23     428,207     n/r    n/r         45,200
   top_place_8           dcache       placement     +0.12     0.00        +0.24     441,534     n/r    n/r         44,826
   band_1                dcache       placement     -0.91     -275.7      n/r       488,116     n/r    n/r         47,020
   band_2                dcache       placement     -1.38     -453.1      n/r       578,873     n/r    n/r         47,233
   band_3                dcache       placement     -0.98     -232.8      n/r       485,093     n/r    n/r         48,706
   band_4                dcache       placement     -0.52     -76.5       n/r       466,142     n/r    n/r         50,257
   top_place_9           dcache       global route  +0.55     n/r         n/r       3           n/r    n/r         44,293
   top_route_1           dcache       GDS           +0.056    0.000       +0.055    10          0      n/r         44,293
   top_signoff_1         dcache       sign-off      -0.612    -173.1      -0.0006   10          9      n/r         51,532
   top_signoff_2         dcache       sign-off      -0.426    -2.88       +0.044    10          0      n/r         50,288
   top_signoff_3         dcache       sign-off      -0.426    -2.88       +0.044    10          0      n/r         50,288
   power_workloads_1     both         power         n/r       n/r         n/r       n/r         n/r    n/r         n/r
   mbist_final_1         both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   mbist_final_2         both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   timing_correlation_1  both         extraction    -0.612    -173.1      -0.0006   n/r         n/r    n/r         n/r
   clock_levels_1        dcache       routing       -0.740    -15.7       n/r       n/r         n/r    n/r         n/r
   bank_signoff_5        dcache_bank  sign-off      +0.185    0.000       +0.090    0           0      299,410     14,677
   top_place_10          dcache       global route  -1.409    -103.2      n/r       372         n/r    n/r         n/r
   top_route_2           dcache       GDS           +0.050    0.000       +0.073    19          0      n/r         48,365
   flow_cleanup_1        dcache       GDS           n/r       n/r         n/r       n/r         n/r    n/r         n/r
   release_1             both         sign-off      +0.050    0.000       +0.072    19          0      n/r         48,365
   release_2             both         sign-off      +0.048    0.000       +0.072    19          0      n/r         48,365
   flow_cleanup_2        dcache       routing       n/r       n/r         n/r       n/r         n/r    n/r         n/r
   bank_eco_1            dcache_bank  GDS           +0.071    0.000       +0.094    n/r         0      303,560     16,396
   top_eco_1             dcache       GDS           +0.048    0.000       +0.072    n/r         n/r    n/r         n/r
   protocol_model_1_1    dcache_bank  model         n/r       n/r         n/r       n/r         n/r    n/r         n/r
   starvation_cases      both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   bench_reset_race      both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   handoff_eco_1         both         hand-off      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   release_3             both         sign-off      +0.048    0.000       +0.072    19          0      n/r         48,365
   release_4             both         sign-off      +0.048    0.000       +0.072    19          0      n/r         48,365
   spares_1              dcache_bank  GDS           +0.327    0.000       +0.059    0           0      306,563     16,684
   spares_1              dcache       final         +0.242    n/r         +0.090    12          0      n/r         58,496
   gate_delays_1         both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   top_route_3           dcache       routing       +0.068    0.000       +0.053    0           0      n/r         50,226
   bench_2_0             both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   bench_2_2             both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   top_route_4           dcache       routing       +0.052    0.000       +0.063    0           0      n/r         n/r
   release_5             both         sign-off      +0.052    0.000       +0.063    0           0      n/r         59,192
   gate_delays_2         both         function      n/r       n/r         n/r       n/r         n/r    n/r         n/r
   release_6             both         sign-off      +0.052    0.000       +0.063    0           0      n/r         59,192
   protocol_model_2_1    both         models        n/r       n/r         n/r       n/r         n/r    n/r         n/r
   metal_eco_1           dcache_bank  ECO (metal)   -1.875    -18.370     +0.314    0           0      306,563     16,684
   release_7             both         sign-off      -1.875    -18.370     +0.059    0           0      n/r         125,928
   metal_eco_2           dcache       ECO (metal)   +0.052    0.000       +0.063    0           0      n/r         56,522
   release_8             both         sign-off      -1.875    -18.370     +0.059    0           0      n/r         125,928
   ====================  ===========  ============  ========  ==========  ========  ==========  =====  ==========  =======

The four band runs share one record, band_study. bank_route_1 gathers five
builds: its figures are the last build's, its overflow the first build's and
its DRC count the second build's. bank_route_3, bank_signoff_2,
bank_outline_1, bank_signoff_3 and bank_signoff_4 give hold at the fast
corner, and their
timing is of the routed, extracted bank with its clock tree. bank_outline_1 gives the figures
of a partial sign-off run of its kept build, whose setup still misses on input
port paths. The synthesis row gives the synthesis tool's own estimate of the
layout and the area of cells and SRAMs together. Placement rows give the cell area without
the SRAMs. The top's cells exclude the four banks; top_signoff_1 counts
them as sign-off places them, with its clock tree, repair and ECO cells.
top_place_9 gives the flow's global route after the clock tree, and
top_route_1 the flow's own extraction with hold at the fast corner.
gate_delays_1 simulated the routed netlists of both levels with SDF and the
kit models' timing checks at the slow and fast corners. No check was
violated outside the resets, and the bench's ``ahb`` and ``mbist`` runs
ended in its failure line on the revision that it expects. Its top is a
layout whose ECO rounds left router violations.

Three rows are not layouts. crossing_model is a run of the throughput model,
which gave 3.690 accesses per cycle at Q = 3. power_workloads_1 computed power
on the final layouts of both levels: 127.07 mW at full load, 30.9% of it at
a quarter load and 2.5% idle at the typical corner, and 104.70 mW at full load
at the slow corner. mbist_final_1 ran memory BIST on the final netlists of
both levels, and March C- passed on all 16 SRAMs, with every planted fault
raising its own SRAM's fail flag and no other. timing_correlation_1 gives sign-off's
figures on the layout of top_signoff_1, which the flow's new extraction and
timing equal to 0.1 ps. clock_levels_1 gives the flow's figures on a top
rebuilt from the placement of top_place_9 with the trimmed clock tree,
before its ECO. top_signoff_2 counts the top's cells as placed, before the
clock tree and the ECO.

spares_1 gives the bank with its spare cells at the sign-off extraction, with
hold at the fast corner, and the routed top with its spares from the flow's
final report, with its global route's overflow over the reserve. bank_signoff_5 gives the routed bank with the guarded queue read.
top_place_10 is a trial of an RTL change that was taken back, judged at global
route. top_route_2 gives the flow's own figures of the top with the bank clock
trim and the sizing ECO round; its overflow is the global route's after repair,
which the detailed router cleared. flow_cleanup_1 shows that the shared
back-end set-up changed no result, and flow_cleanup_2 the same for the shared
bank list and clock slew aim after the release. release_1 and release_2 are
runs of ``make signoff`` from a clean checkout, with the top's figures in their
rows. release_2 is release 1.0, with both levels signed off, and its bank
figures are those of bank_signoff_5. bank_eco_1 is the release 1.1 ECO on the
release's routed bank, timed on sign-off extraction with hold at the fast
corner. Its global route is incremental and reports no overflow, and its cells
are counted without fill.

top_eco_1 times release 1.0's routed top again with the bank views of
release 1.1, with hold at the fast corner, and builds its GDS with the ECO
bank's. The bank files that it read still had release 1.0's sums, as its
record says. Its last section gives the figures with the ECO bank.

starvation_cases is a bench run of the W1 and W3 cases on the RTL of release
1.0, where the victim is refused at every resend until each case stops at 64
refusals, and of release 1.1, where it is served at its first resend.
bench_reset_race records a race of the testbench with the fall of the core
reset, which the release 1.1 RTL met, and the bench's runs before and after
its fix.

bench_2_0 is the bench and the mutant check of both levels on release 2.0's
RTL, with the revision expected by the bench, the starvation cases in every
bank and the new record, link and test-mode cases, each also run against a
bad design.

bench_2_2 adds four cases to the bench of both levels, for STATUS core ready
during a BIST run, core register reads that meet a core reset or
``hresetn``, and the MBIST register's captures at a run's end. They fail on
release 2.1's RTL and pass on the mended RTL of commit ``dabf26c``.

release_3 and release_4 are runs of ``make signoff`` of release 1.1 from a
clean checkout, with the top's figures in their rows; the top's layout is
release 1.0's. release_3 failed on two faults of the power step's own rules,
which the next commit mended, and release_4 is release 1.1, with the same
layouts byte for byte.

protocol_model_1_1 is not a layout. It runs the Murphi models with
the bank's miss record, its successor and the refused-flush count of release
1.1, which pass, and 25 planted faults of those rules, which fail.

handoff_eco_1 is not a layout either. It writes the hand-off views of release
1.1 and compares them file by file with release 1.0's. Leaving out the
extraction date of the SPEF files, only the top's GDS and timing views and
the bank's files other than its abstract and constraints differ.

top_route_3 is the top of release 2.0 on the released outline, built to
the final database with the routed bank of release 2.0 and timed by the
flow on sign-off's extraction, with hold at the fast corner. Its overflow
is the global route's after the hold repair, and its DRC count the
detailed route's of the last ECO round. Its record also gives the global
routes of the floorplans that were tried on the way. Twelve of the
sign-off command's layout and timing checks passed on it in partial runs,
which are no sign-off.

top_route_4 is the same top with the spare cells of both levels and the
revision ties, whose wider zone without rows at the corner's mouth lets the
global route after the hold repair end with no overflow. Its figures are
the flow's on sign-off's extraction, with hold at the fast corner.

release_5 is a run of ``make signoff`` of release 2.0 from a clean
checkout, with the top's figures in its row. Both levels passed the sign-off
command and its release bars, and every project check passed but the
gate-level simulation with delays, so release 2.0 is not declared.

gate_delays_2 found why the gate-level simulation with delays failed on
release_5's layouts: one SRAM hold row that the SDF step left in the timer's
form without an edge, top port wires whose delay rounds to no step of the
simulator, a bench check of the ports at a point where the reset tree had
not yet cleared them, and setup checks at a synchroniser's first stage. With
the SDF step, the check and the bench mended, every run of both corners
passed on that build.

release_6 is the run of ``make signoff`` that declares release 2.0, from a
clean checkout of commit ``f72fccb``, with the top's figures in its row. It
rebuilt release_5's layouts byte for byte and ended with status 0, and both
levels passed the release bars.

protocol_model_2_1 runs the pipeline model with release 2.1's raise of the
reservation count, and metal_eco_1 builds release 2.1's change in metal on
release 2.0's layouts, rebuilt from their commit. Its row gives the bank,
whose tag loop misses setup through the change's spare cells, at the
sign-off extraction. The top's change, the revision stub, moves no figure.

release_7 is the run of ``make signoff`` of release 2.1 from a clean
checkout of commit ``15319fc``. Its row gives the bank's tag loop, the one
open item, and the cell count of both levels. It rebuilt metal_eco_1's
layouts byte for byte, and make ended with status 2 on the flat timing of
the hierarchy, which the same miss sets.

metal_eco_2 builds release 2.2's change in metal on release 2.0's top, with
release 2.1's bank. Its row gives the top's own paths at the sign-off
extraction (hold at the fast corner) and its placed standard cells, as the
spare check counts them.

release_8 is the run of ``make signoff`` of release 2.2 from a clean
checkout of commit ``6e8731d``. Its row gives the bank's tag loop, still
the one open item, and the cell count of both levels. It rebuilt release
2.1's bank and metal_eco_2's top byte for byte.

``runs/signoff.csv`` is generated: the sign-off command writes it in a run
with ``--record`` (``make signoff SIGNOFF_OPTIONS=--record``), and the
committed file holds the rows of release 2.2 (run release_8) of
``dcache_bank`` and ``dcache``, with release 1.1's ECO rows
(``dcache_bank-eco``, ``dcache_eco``) of release_4. It is not edited by
hand.
