..
   ===========================================================================
   releases.rst : releases of the data cache
   ===========================================================================

##########################
Releases of the data cache
##########################

Each release of the data cache is one commit, from which ``make signoff``
rebuilds and signs off its layouts. This document keeps the details of each
release, with the figures that its own runs measured. The current release
and its targets are also summed up in the README.

1. Building a release
=====================

A release is built from a clean checkout of its commit, into an
empty build folder, by that commit's own make targets. Table 1 lists the
releases and their commands.

.. table:: Table 1. Releases and how each is built

   =======  ===========================  ===================================================  ============
   Release  Commit                       Command at the commit                                Sign-off run
   =======  ===========================  ===================================================  ============
   1.0      ``d0b395f``                  ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``  release_2
   1.1      ``0ba0214``                  ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``  release_4
   2.0      ``f72fccb``                  ``make signoff SIGNOFF_OPTIONS=--record``            release_6
   2.1      ``15319fc``                  ``make signoff SIGNOFF_OPTIONS=--record``            release_7
   2.2      ``6e8731d``                  ``make signoff SIGNOFF_OPTIONS=--record``            release_8
   =======  ===========================  ===================================================  ============

Release 1.0's command builds both levels to GDS and signs them off, in
about an hour. Release 1.1's command rebuilds release 1.0's layouts with
the frozen flow, applies the patch ``eco/bounded_refusals.patch`` to a copy
of the sources, builds the bank ECO and the top of release 1.1 on the
released layouts and signs off release 1.1, in 88 minutes (run release_4).
Release 2.0's command lays out both levels from its sources at 4 threads,
signs them off and runs every project check, in 91 minutes (run release_6).
Each release's hand-off is ``make handoff`` at commit ``d0b395f``,
``make handoff-eco`` at commit ``0ba0214`` and ``make handoff`` at commit
``f72fccb``, where make signoff also writes it. Release 2.1's command
rebuilds release 2.0's routed databases from commit ``f72fccb``, checks them
against run release_6's checksums and builds the fix in metal on them
(integration notes, section 11). It took 110.5 minutes at 4 threads and writes
the hand-off (run release_7). Release 2.2's command does the same with
release 2.1's bank and release 2.2's top, in 150 minutes (run
release_8). The runs named here have their records in ``runs/``.

2. Release 2.2
==============

**Release 2.2** (commit ``6e8731d``) is a metal-only revision of release
2.0 with release 2.1's bank, and it is not signed off. Its top level mends
STATUS bit 0 during a BIST run, the register crossing's reset behaviour and
the TAP's capture of busy and done, times the BIST select in ``func``, and
reads revision 4 (design review, section 12). Its figures stand in the
README's Table 1 (run release_8).

3. Release 2.1
==============

**Release 2.1** (commit ``15319fc``) is a metal-only revision of release
2.0, and it is not signed off. The base layers of both levels are release
2.0's, and only Metal1 to Metal5 and Via1 to Via4 differ. A reservation
whose owner does not send its store again now ends after at most 192
writes of its line's entry, because every probe that writes the entry of a
reserved line back raises its count (specification, section 3.8, and design
review, section 5, W11). The ID register and the IDCODE read revision 3.

``make signoff`` from a clean checkout of that commit (run release_7) gave
SIGNOFF OPEN at both levels. The open items are one miss and its images:
the bank's tag loop misses setup at the slow corner by 1.875 ns through the
change's spare cells, the top reads it as the banks' minimum period
(-1.882 ns), and flat timing of the hierarchy gives -1.882 ns
(``signoff/pending``; run metal_eco_1, section 4). Every other check of the
sign-off command and of the project passed, with the figures of Table 2.

The table below gives the specification's targets against the figures of
release 2.1 and, where a figure moved, release 2.0's. Each figure names the
run that made it.

.. table:: Table 2. Targets against measured results, release 2.1

   ==========================================  ==============  ========================  ====================
   Target (specification)                      Limit           Release 2.1               Run
   ==========================================  ==============  ========================  ====================
   Accesses per cycle, evenly spread hits      at least 3.6    3.658 (Q = 3)             release_7 (bench)
   Load hit, handshake to response, cycles     at most 9       9                         release_7 (bench)
   Setup, slow corner, bank, routed            0 ns            **-1.875** (2.0:          release_7
                                                               +0.327), open
   Hold, fast corner, bank, routed             0 ns            +0.059                    release_7
   Setup, slow corner, top, routed             0 ns            +0.052, banks' minimum    release_7
                                                               period **-1.882**, open
   Hold, fast corner, top, routed              0 ns            +0.063                    release_7
   Setup / hold, flat hierarchy                0 ns            **-1.882** (2.0:          release_7 (checks)
                                                               +0.051), open / +0.059
   Bank registers from the top's mean clock    at most 0.3 ns  0.083 ns (2.0: 0.105)     release_7 (checks)
   Top clock insertion, slow corner            none            3.402 (1.0: 3.020)        release_7
   Base layers against release 2.0             unchanged       0 changes; 55 / 1 nets    release_7 (frozen)
                                                               rerouted
   Masks changed from release 2.0              metal and via   Metal1 to Metal5, Via1    release_7 (hand-off)
                                                               to Via4
   DRC, bank / top                             no marker       0 / 0                     release_7
   LVS, bank / top                             clean           clean / clean             release_7
   Mutants caught, bank / top                  at least 85%    86.7% / 90.0%             release_7
   Flops behind clock gates, bank / top        at least 90%    96.3% / 93.9% (with       release_7 (checks)
                                                               spares 94.8 / 92.1%)
   Full-load power, cells and SRAMs            none            134.8 mW (2.0: 134.7)     release_7 (checks)
   Idle power, share of full load              at most 15%     5.0%                      release_7 (checks)
   Quarter-load power, share of full load      at most 40%     36.0% (2.0: 35.9%)        release_7 (checks)
   IR drop of both levels, worst rail          at most 1.6%    0.944% (VSS)              release_7 (checks)
   TopMetal2 spacing (TM2.bR)                  no fault        no fault                  release_7 (checks)
   Scan shift through every chain              all chains      all pass                  release_7 (checks)
   March C- on the routed netlists             16 SRAMs        16 pass                   release_7 (checks)
   Gate-level runs with delays, both corners   all pass        all pass                  release_7 (checks)
   Revision field, ID and IDCODE               differs 2.0     3 (2.0: 2, 1.x: 1)        release_7 (bench,
                                                                                         checks)
   Spare cells, bank / top                     about 2%        1.96% / 1.98%, 29 /       release_7 (checks)
                                                               0 used
   Largest distance to an unused spare group   recorded        328.9 / 280.6 um (2.0,    release_7 (checks)
                                                               any group: 323.0 /
                                                               280.6)
   Bank utilisation, routed                    52% (2 points)  53.0%                     release_7
   Bank outline, um2                           1,470,000 to    1,517,891                 release_7
                                               1,545,000
   Top outline and pins                        release 1.0's   equal                     release_7 (hand-off)
   Plain channels between banks                at most 30 um   20.16 and 5.76 um         top_route_4
   Cells as placed, all levels (sign-off's     about 76,000    125,928 (1.0:             release_7
   count, diodes and ties included)                            123,313)
   ==========================================  ==============  ========================  ====================

Release 2.0's and release 1.0's figures stand beside those that moved. The
cell count stands against the specification's first estimate, which the
plan corrected for the crossbar and the repeaters across the L
(specification, section 10.6). The bank's clock arrives 0.02 ns later at its
registers than in release 2.0, since the new wires couple to its leaves.
The gate-level runs pass with no violation outside resets, but their
traffic raises few counts and their SDF has no derates, so they do not
exercise the missing paths (run metal_eco_1, section 4).

Closed in release 2.1: the end of abandoned reservations (W11, bounded), the
revision field's third value, the first change in metal on this layout with
its base rebuilt and checked, bench cases in every bank for each case of the
change (run bench_2_1), the pipeline model with the raise (run
protocol_model_2_1), and the review of the release 2.1 plan (design review,
section 11). Open: the tag loop's setup miss at both levels and in flat
timing, with its cause and the next attempt in run metal_eco_1, section 4.
Left for a later base-layer revision: the top's clock trunk sizes (W19,
insertion 3.40 ns against release 1.0's 3.02 ns) and the cell count (125,928
placed). Kept, with their reasons in the design review (section 5): W2, W4
to W10, W12 and W14 of the earlier releases, W16 to W21 of release 2.0, and
W22 of release 2.1 (a late owner can lose its line). The two BIST mutants of
W7 still survive, because no port of the bank shows either, so they have no
case. No mutant of the new count logic was drawn (run bench_2_1).

4. Release 2.0
==============

**Release 2.0** is commit ``f72fccb``, signed off at both levels. ``make
signoff`` from a clean checkout of that commit (run release_6) gave
**SIGNOFF PASS** for ``dcache_bank`` and ``dcache`` in their three modes at
the slow, typical and fast corners, every project check passed, and make
ended with status 0. ``signoff run --release`` passed at both levels on its
build (``signoff/reports/release_bars_release_6.txt``). Nothing is pending
(``signoff/pending`` is empty).

Release 2.0 is the block's second base-layer revision. Both levels are laid
out anew from the sources, which hold release 1.1's bounded refusals
(specification, sections 3.8 and 3.11). Ports, outline, notch, pins and pin
order, the memory-side pin order, the pipeline's latency and every target
are those of release 1.0, and the pin and outline check holds the routed top
to release 1.0's table. What changed:

- a revision field, 2 in release 2.0, in the ID register and the IDCODE,
  set by tie cells that a change in metal alone can rewire (specification,
  section 7.4)
- spare cells at both levels, about 2% of each level's placed cells in
  groups spread over the rows and denser in the tag pipeline, the crossbar,
  the queues and the registers, with a spare map in the hand-off
  (specification, section 9.6, and integration notes, section 11)
- the layout findings of release 1.0 fixed at their cause: no row where the
  grid leaves its rails unstrapped, global routes with no overflow at both
  levels, and the top's back-end scripts folded (runs top_route_3 and
  top_route_4)
- bench cases in every bank for the miss record, the S1 case, the record's
  release and clearing, and a gate-level simulation of both routed netlists
  with delays and timing checks at the slow and fast corners (runs
  bench_2_0, gate_delays_1 and gate_delays_2)

The picture below shows the routed bank of release 2.0 (run release_5,
whose layouts run release_6 rebuilt byte for byte).

.. image:: images/dcache_bank_routed_2_0.png
   :width: 600
   :alt: routed bank of release 2.0

The table below gives the specification's targets against the figures of
release 2.0 and, where a figure moved, release 1.0's. Each figure names the
run that made it.

.. table:: Table 3. Targets against measured results, release 2.0

   ==========================================  ==============  ====================  ====================
   Target (specification)                      Limit           Release 2.0           Run
   ==========================================  ==============  ====================  ====================
   Accesses per cycle, evenly spread hits      at least 3.6    3.658 (Q = 3)         release_6 (bench)
   Load hit, handshake to response, cycles     at most 9       9                     release_6 (bench)
   Setup, slow corner, bank, routed            0 ns            +0.327 (1.0: +0.185)  release_6
   Hold, fast corner, bank, routed             0 ns            +0.059 (1.0: +0.090)  release_6
   Setup, slow corner, top, routed             0 ns            +0.052 (1.0: +0.048)  release_6
   Hold, fast corner, top, routed              0 ns            +0.063 (1.0: +0.072)  release_6
   Setup / hold, flat hierarchy                0 ns            +0.051 / +0.059 ns    release_6 (checks)
   Bank registers from the top's mean clock    at most 0.3 ns  0.105 ns              release_6 (checks)
   Top clock insertion, slow corner            none            3.402 (1.0: 3.020)    release_6
   DRC, bank / top                             no marker       0 / 0                 release_6
   LVS, bank / top                             clean           clean / clean         release_6
   Mutants caught, bank / top                  at least 85%    86.7% / 90.0%         release_6
   Flops behind clock gates, bank / top        at least 90%    96.3% / 93.9% (with   release_6 (checks)
                                                               spares 94.8 / 92.1%)
   Full-load power, cells and SRAMs            none            134.7 mW              release_6 (checks)
   Idle power, share of full load              at most 15%     5.0%                  release_6 (checks)
   Quarter-load power, share of full load      at most 40%     35.9%                 release_6 (checks)
   IR drop of both levels, worst rail          at most 1.6%    0.944% (VSS)          release_6 (checks)
   TopMetal2 spacing (TM2.bR)                  no fault        no fault              release_6 (checks)
   Scan shift through every chain              all chains      all pass              release_6 (checks)
   March C- on the routed netlists             16 SRAMs        16 pass               release_6 (checks)
   Gate-level runs with delays, both corners   all pass        all pass              release_6 (checks)
   Revision field, ID and IDCODE               differs 1.x     2 (1.x: 1)            release_6 (bench,
                                                                                     checks)
   Spare cells, bank / top                     about 2%        1.96% / 1.98%         release_6 (checks)
   Largest distance to a spare group           recorded        323.0 / 280.6 um      release_6 (checks)
   Global route overflow, bank / top           none            none / none           release_6
   Rows with unstrapped Metal1 rails, top      none            none                  release_6
   Bank utilisation, routed                    52% (2 points)  53.0%                 release_6
   Bank outline, um2                           1,470,000 to    1,517,891             release_6
                                               1,545,000
   Top outline and pins                        release 1.0's   equal                 release_6 (hand-off)
   Plain channels between banks                at most 30 um   20.16 and 5.76 um     top_route_4
   Cells as placed, all levels (sign-off's     about 76,000    125,928 (1.0:         release_6
   count, diodes and ties included)                            123,313)
   ==========================================  ==============  ====================  ====================

Release 1.0's figures stand beside those that moved. The cell count stands
against the specification's first estimate, which the plan corrected for the
crossbar and the repeaters across the L (specification, section 10.6). Setup
at the top is above release 1.0's and hold is 9 ps below it. The top's clock
insertion is 0.38 ns longer, with its skew down from 0.43 to 0.25 ns, because
the clock tree stage left the first levels of the trunk smaller (design
review, section 5, W19, and run release_6, section 3). The figures of
release_6 equal release_5's, whose layouts it rebuilt byte for byte.

Closed in release 2.0: release 1.1's change in the sources, the revision
field (W13), the spare cells with their map, the layout findings of release
1.0, the starvation cases in every bank (W15) with the S1 case and the
record's release and clearing, the review of the plan (design review,
section 10), and the gate-level simulation of both routed netlists with
delays at the slow and fast corners (run gate_delays_2). Nothing is
pending. Kept, with their reasons in the design review
(section 5): W2, W4 to W12 and W14 of the earlier releases, and W16 to W21
of release 2.0 (a clock leaf with room for a spare flop, the spare clock
gates left out of the project's own equivalence proof, little room in both
global routes, the top's longer clock insertion, the limits of the
gate-level simulation, and the functional ECO flow that would remove the
spares). The two BIST mutants of W7 still survive, because no port of the
bank shows either, so they have no case.

5. Release 1.1
==============

**Release 1.1** is commit ``0ba0214``. It bounds two refusals that release
1.0 kept as known weaknesses (design review, section 5, W1 and W3), in which
other threads' ordinary traffic could refuse one thread's access without
limit. Both levels are signed off on the layouts that ``make signoff`` built
from a clean checkout of that commit (run release_4): the sign-off command
gives **SIGNOFF PASS** for ``dcache_bank-eco`` and for ``dcache_eco``, the
configurations of release 1.1, in their three modes at the slow, typical and
fast corners. ``signoff run --release`` passes at both levels on the build
of run release_3, whose layouts release_4 rebuilt byte for byte
(``signoff/reports/release_bars_release_3.txt``). The project's own checks
pass on the same layouts. Nothing is pending (``signoff/pending`` is empty).
In release_4 the bank's first sign-off run failed its mutant bar (25 of
30), because the command left undecided a mutant that no port can show (the
record's count without a reset), which it had proved equivalent in
release_3. Run again on the same build, the bank passed, and the top's run
read that report. The verdict on that mutant is thus not repeatable from
run to run, a fault of the command that a later run can meet again (run
release_4, section 1).

What changed, and why:

- A bank that refuses a miss because both ways of its set are TRANSIENT or
  reserved records the thread and set (the miss record), holds the next
  freed way of that set for it against up to 63 misses of other threads,
  and hands the record to the first other thread that it kept from
  allocating (specification, section 3.11). Before, two threads that kept
  missing in one set could refuse a third at every resend (W1).
- A reservation that a store miss leaves on its line now refuses up to 63
  flushes of other threads, counted in the line's tag entry, before a flush
  can end it (specification, section 3.8). Before, flushes of other threads
  could end it again and again, and the owner's store was refused at every
  resend (W3).
- The engines must now send a refused load again as the thread's next
  request, as they already did for a refused store (interface
  specification, section 2.4). Ports, pins, pin order, outline, abstract,
  registers and the pipeline's latency are those of release 1.0.

The change lies in ``dcache_bank`` alone and is built as an ECO. The frozen
RTL, bench and scripts of release 1.0 stay as they are, so that make
rebuilds release 1.0's routed bank, whose final DEF has the sha256 of run
release_2 (``cdd3d2a4``). The RTL and bench change of release 1.1 is the
patch ``eco/bounded_refusals.patch``, which make applies to a copy. The
routed bank then takes on the synthesized 1.1 netlist in a scripted stage
(``flow/eco.mk``): unchanged cells keep their places and wires, 276
cells are added beside the logic they join, 17 are removed,
37 resized and 10 moved, and only 620 changed nets are routed
again (run bank_eco_1). The new flops are scan flops on the bank's chains,
behind clock gates. The top level keeps release 1.0's routed layout. Timed
again with the 1.1 bank views it meets setup and hold, so no top ECO stage
ran, and its GDS differs from release 1.0's in the bank cell alone (run
top_eco_1). The hand-off of release 1.1 is ``make handoff-eco`` (run
handoff_eco_1).

The rule was specified, model-checked with both Murphi models (run
protocol_model_1_1) and reviewed twice from the requirements and the changed
specification alone (design review, section 9) before the layout was
changed. The reviews' findings changed the rule: the record's successor
answers a thread held by one record after another (F1), and naming a thread
refused for want of a victim answers the successor's own fault (S1). The
bench's starvation run reproduces W1 and W3: on release 1.0's RTL the victim
is refused at every resend until each case stops at 64 refusals, and on
release 1.1's it is served at its first resend (run starvation_cases).

The picture below shows the routed bank of release 1.1 (run release_4), whose
layout is release 1.0's with the ECO's cells and wires added.

.. image:: images/dcache_bank_eco_routed.png
   :width: 600
   :alt: routed bank of release 1.1, tag SRAMs below the pin strip, data SRAMs along the far edge

The table below gives the specification's targets against the measured
figures of release 1.1. Each figure names the run that made it.

.. table:: Table 4. Targets against measured results, release 1.1

   ==========================================  ==============  ==================  ================================
   Target (specification)                      Limit           Measured            Run
   ==========================================  ==============  ==================  ================================
   Accesses per cycle, evenly spread hits      at least 3.6    3.658 (Q = 3)       release_4 (bench)
   Load hit, handshake to response, cycles     at most 9       9                   release_4 (bench)
   W1, victim's refusals after a way frees     none (bound)    0 (1.0: 64, cut)    starvation_cases
   W3, owner's refusals after its replay       none (bound)    0 (1.0: 64, cut)    starvation_cases
   Setup, slow corner, bank, routed            0 ns            +0.071 ns           release_4
   Hold, fast corner, bank, routed             0 ns            +0.094 ns           release_4
   Setup, slow corner, top, routed             0 ns            +0.048 ns           release_4
   Hold, fast corner, top, routed              0 ns            +0.072 ns           release_4
   Setup / hold, flat hierarchy                0 ns            +0.046 / +0.053 ns  release_4 (checks)
   Bank registers from the top's mean clock    at most 0.3 ns  0.144 ns            release_4 (checks)
   DRC, bank / top                             no marker       0 / 0               release_4
   LVS, bank / top                             clean           clean / clean       release_4
   Mutants caught, bank / top                  at least 85%    86.7% / 86.7%       release_4
   Flops behind clock gates, bank / top        at least 90%    96.3% / 93.9%       release_4 (checks)
   Full-load power, cells and SRAMs            none            136.3 mW            release_4 (checks)
   Idle power, share of full load              at most 15%     4.9%                release_4 (checks)
   Quarter-load power, share of full load      at most 40%     36.0%               release_4 (checks)
   IR drop of both levels, worst rail          at most 1.6%    0.900% (VSS)        release_4 (checks)
   TopMetal2 spacing (TM2.bR)                  no fault        no fault            release_4 (checks)
   Scan shift through every chain              all chains      all pass            release_4 (checks)
   March C- on the routed netlists             16 SRAMs        16 pass             release_4 (checks)
   Bank utilisation, routed                    52% (floor-     53.25% (1.0:        release_4
                                               plan, 2 points  52.97%)
                                               either way)
   Bank outline, um2                           1,470,000 to    1,505,415           release_4
                                               1,545,000       (unchanged)
   Top outline, bounding box, mm2              at most 9.9     9.73 (unchanged)    release_4
   Plain channels between banks                at most 30 um   20.16 um            release_2 (unchanged)
   Cells as placed, all levels                 about 76,000    about 108,100       release_4
   ==========================================  ==============  ==================  ================================

Closed in release 1.1: W1 and W3, each with a bound in refusals of other
threads (63, so at least 63 cycles at one probe decision per cycle), and the
bounds for the threads that the rule itself refuses. Open: nothing against
the specification. Kept, with their reasons in the design review (section
5): W2 (a flush refused while writebacks of its bank are outstanding), W4 to
W7 of release 1.0, and W8 to W14, the refusals that release 1.1 leaves
unbounded or narrows (a thread held or refused while the record already
names another successor, refusals for lack of a miss credit or writeback
slot, an abandoned reservation that now needs 64 flushes, a store or flush
that meets a TRANSIENT line, the identity registers that do not tell the
releases apart, and a successor whose engine dropped its load). The S1 case
of a thread refused for want of a victim in the recorded set has no bench
case yet and is marked not tested there. W15: the top level's mutant check
passes its bars, but the record's count step inverted in bank 3 survives,
because the starvation cases use banks 0 to 2; running them in every bank
is the better test, for the next release's patch.

6. Release 1.0
==============

**Release 1.0** is commit ``d0b395f``. Both levels are signed off on the
layouts that ``make signoff`` built from a clean checkout of that commit
(run release_2): the sign-off command gives **SIGNOFF PASS** for
``dcache_bank`` and for ``dcache``, in their three modes at the slow,
typical and fast corners, and ``signoff run --release`` passes at both
levels (``signoff/reports/release_bars_release_2.txt``). Each level's
figures are recorded in ``runs/signoff.csv``. The project's own checks on
the same layouts pass: flat timing of the hierarchy,
the clock levels across it, power shares per workload, IR drop of both
levels, TopMetal2 spacing, clock gating, scan shift through every chain,
memory BIST on the routed netlists and the bank's utilization. Nothing is
pending (``signoff/pending`` is empty). The commits after ``d0b395f`` change
documents and run records, and in one commit the top's back-end scripts,
with every stage output it touches shown identical to release_2's (run
flow_cleanup_2).

**RTL freeze** was declared at commit ``67f462e``. The RTL changes after it
are the crossing change (merge ``a92fc9d``), whose reasons are the setup
misses of runs bank_signoff_2 and top_signoff_1, with its specification,
model runs, reviews (design review, section 8) and testbench cases, and the
request queue's guarded head read (commit ``ec243d7``), which lets the
equivalence checker prove the placed bank. The same commit offered each bank
its eligible payload from the port buffers, a logic change for the top's
setup that crowded the corner's routing and was taken back (commit
``5330e70``, run top_place_10).

The table below gives the specification's targets against the measured
figures of release 1.0. Each figure names the run that made it. Records of
the runs are in ``runs/``, and report excerpts in ``signoff/reports/``.

.. table:: Table 5. Targets against measured results, release 1.0

   ==========================================  ==============  ==================  ================================
   Target (specification)                      Limit           Measured            Run
   ==========================================  ==============  ==================  ================================
   Accesses per cycle, evenly spread hits      at least 3.6    3.658 (Q = 3)       release_2 (bench)
   Load hit, handshake to response, cycles     at most 9       9                   release_2 (bench)
   Setup, slow corner, bank, routed            0 ns            +0.185 ns           release_2
   Hold, fast corner, bank, routed             0 ns            +0.090 ns           release_2
   Setup, slow corner, top, routed             0 ns            +0.048 ns           release_2
   Hold, fast corner, top, routed              0 ns            +0.072 ns           release_2
   Setup / hold, flat hierarchy                0 ns            +0.046 / +0.051 ns  release_2 (checks)
   Bank registers from the top's mean clock    at most 0.3 ns  0.154 ns            release_2 (checks)
   DRC, bank / top                             no marker       0 / 0               release_2
   LVS, bank / top                             clean           clean / clean       release_2
   Mutants caught, bank / top                  at least 85%    86.7% / pass        release_2
   Flops behind clock gates, bank / top        at least 90%    96.2% / 93.9%       release_2 (checks)
   Full-load power, cells and SRAMs            none            136.1 mW            release_2 (checks)
   Idle power, share of full load              at most 15%     4.9%                release_2 (checks)
   Quarter-load power, share of full load      at most 40%     36.0%               release_2 (checks)
   IR drop of both levels, worst rail          at most 1.6%    0.897% (VSS)        release_2 (checks)
   TopMetal2 spacing (TM2.bR)                  no fault        no fault            release_2 (checks)
   Scan shift through every chain              all 12 chains   all 12 pass         release_2 (checks)
   March C- on the routed netlists             16 SRAMs        16 pass             release_2 (checks)
   Bank utilisation, placed                    52%             51.9%               release_2
   Bank outline, um2                           1,470,000 to    1,505,415           release_2
                                               1,545,000
   Top outline, bounding box, mm2              at most 9.9     9.73                release_2
   Plain channels between banks                at most 30 um   20.16 um            release_2
   Cells as placed, all levels                 about 76,000    about 107,100       release_2
   ==========================================  ==============  ==================  ================================

The cell count stands against the specification's first estimate of 76,000,
which the plan corrected to about 100,300 for the crossbar's two-port write
multiplexers and the repeaters across the L (specification, section 10.6).
No logic was added or removed for size.

Closed in release 1.0, each with its record: the crossing change; the top's
setup, by a trim of the banks' clock pins on sign-off parasitics and a
sizing-only ECO round (top_route_2, after four earlier attempts in
top_signoff_2 and top_place_10); the clock balance across the levels and
flat timing (release_2), with timing views written from each corner's own
extraction; the bank's mutant bar, by the latency run's lone-miss timing
(bank_signoff_5); the equivalence proof of the placed bank, now in CI
(``tools/README.rst``); the shared back-end set-up and the reproducible GDS
(flow_cleanup_1); the hand-off views and integration notes. Open: nothing
against the specification. The weaknesses kept by design are listed in the
design review (section 5), among them two BIST mutants of the bank that no
port shows and only the probe bench catches.

