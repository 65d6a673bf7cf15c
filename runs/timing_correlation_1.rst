..
   ===========================================================================
   timing_correlation_1.rst : flow timing against sign-off, both levels
   ===========================================================================

##################################################
timing_correlation_1: flow timing against sign-off
##################################################

The routed top of top_route_1 read +0.056 ns of setup slack by the flow's
own extraction and -0.612 ns at sign-off (top_signoff_1). A new flow step
now extracts and times a routed stage as sign-off does. It was run on the
routed bank of bank_signoff_2 and the routed top of top_signoff_1, on
copies of their databases in ``build/h5_bank`` and ``build/h5_top``, with
four threads, by ``make -f flow/bank.mk timing timing-route`` and
``make -f flow/top.mk timing timing-route``. The top's ECO stage then
repaired the routed top on the new figures (section 5).

1. Cause
========

The ECO and final stages of both levels extracted the routed layout in the
layout tool's own session. Three things in that session differ from
sign-off:

- The database holds the cut resistances of the platform's estimate
  script, 2 ohms for Via1 to Via4, 0.4 ohms for TopVia1 and 0.22 ohms for
  TopVia2. The technology LEF gives 20, 4 and 2.2 ohms, which sign-off
  extracts with, since it reads the layout afresh from its DEF.
- Sign-off scales the nominal extraction's capacitance by 1.12 at the slow
  corner and 0.88 at the fast one, through the capacitance unit of its
  SPEF files. The flow used the nominal figures at both corners.
- The flow loaded both corners in one session, so the port budgets counted
  from a reference register chosen for both corners at once.

Two ways were tried on the routed top, mode func, slow corner, before the
step was settled. Table 1 gives the worst setup slack of each.

.. table:: Table 1. Worst setup slack of the routed top, func, slow corner

   ====================================================  ==========  ==========
   Extraction and timer                                  Setup, ns   To sign-off
   ====================================================  ==========  ==========
   Flow's ECO stage, as in top_route_1                   +0.056      +0.668
   Layout tool's extraction, LEF cuts, capacitance 1.12  -0.684      -0.072
   Layout tool's timer on sign-off's own SPEF            -0.614      -0.002
   New step                                              -0.612      0.000
   Sign-off, top_signoff_1                               -0.612
   ====================================================  ==========  ==========

The layout tool's extraction, with the LEF's cuts and the slow corner's
scale, still reads 72 ps below sign-off and picks another launch register
for the worst path. Over the 51,080 nets that both extractions hold, it
reads 1.0% more capacitance in all (median 0.9%, 90th percentile 5.1% over
nets above 10 fF) and 0.5% less wire resistance. Its timer agrees with
sign-off within 2 ps on sign-off's own SPEF at the top, but not at the
bank's outputs: it takes a port budget's reference register at its early,
derated clock arrival with reconvergence credit, where sign-off takes the
late arrival. The bank's ``wb_data[37]`` output then read -0.248 ns against
sign-off's -0.151 ns, and 46 more outputs failed. The step therefore
extracts and times in OpenROAD, as sign-off does, and the ECO stage keeps
the layout tool for repair and routing.

2. The step
===========

The step reads a stage's DEF with the technology LEF and cell LEFs, so the
cuts keep the LEF's resistances, and extracts once with the kit's rules. It
writes one SPEF for each corner with the scaled capacitance unit, and then
times each mode and corner in a session of its own. The settings are listed
below.

.. table:: Table 2. Settings of the extraction and timing step

   ===========================  ================================================
   Item                         Setting
   ===========================  ================================================
   Layout                       stage DEF, technology and cell LEFs, bank abstract
   Extraction rules             kit's ``IHP_rcx_patterns.rules``, model 0
   Cut resistance               technology LEF: Cont 22, Via1 to Via4 20,
                                TopVia1 4.0, TopVia2 2.2 ohms
   Capacitance                  slow x1.12, typical x1.00, fast x0.88
   Libraries                    one corner a session; at the top, the bank's
                                routed timing view of that corner
   Constraints                  the level's SDC in its mode, clocks propagated
   Analysis                     on-chip variation, the SDC's 5% derates on
                                cells and nets, recovery, removal and gating
                                checks
   Parasitics                   read before and again after the SDC
   Reports                      ``setup.rpt``, ``hold.rpt``, ``summary.txt``,
                                ``endpoints.txt``, ``annotation.rpt``
   ===========================  ================================================

The SPEF of a design whose cell names hold a slash (the top's kept modules)
is written with a bar as its divider, and the timer reads it with that
divider. Read with a slash, 9,958 drivers of the top were left without
parasitics and the setup slack read +0.018 ns. A driver with loads and no
parasitics therefore stops the run, and each summary states the count of
unannotated drivers, 53 at the top and 67 at the bank, none of them with
a load. The SPEF files of both levels equal sign-off's, byte for byte but
for the date line.

3. Results
==========

Table 3 gives the worst setup and hold of each mode and corner, by the step
and by sign-off (``sta.tsv`` of the runs), with the path behind each. The
step and sign-off name the same path in every row.

.. table:: Table 3. Worst slack by the step and by sign-off, ns

   ======  =====  ======  =====  =========  =========  ======  ===========================================================
   Level   Mode   Corner  Check  Flow       Sign-off   Diff.   Path (start to end)
   ======  =====  ======  =====  =========  =========  ======  ===========================================================
   bank    func   slow    setup  -0.3605    -0.3605    0.0000  ``wr0_valid`` to ``u_queue.g_entry[0].u_gate.u_cell/GATE``
   bank    func   fast    hold   +0.0617    +0.0617    0.0000  ``fill_data[56]`` to ``u_fill.word0[56]``
   bank    func   slow    hold   +0.1698    +0.1698    0.0000  ``fill_data[56]`` to ``u_fill.word0[56]``
   bank    func   fast    setup  +0.4537    +0.4537    0.0000  ``u_data_path.wb_data[37]`` to ``wb_data[37]``
   bank    shift  slow    setup  +20.4466   +20.4466   0.0000  ``bist_clear`` to ``u_root_gate.u_cell/GATE``
   bank    shift  fast    hold   +0.0617    +0.0617    0.0000  ``fill_data[56]`` to ``u_fill.word0[56]``
   bank    mbist  slow    setup  -0.3605    -0.3605    0.0000  ``wr0_valid`` to ``u_queue.g_entry[0].u_gate.u_cell/GATE``
   bank    mbist  fast    hold   +0.0617    +0.0617    0.0000  ``fill_data[56]`` to ``u_fill.word0[56]``
   top     func   slow    setup  -0.6118    -0.6118    0.0000  ``u_xbar.g_credit[2].u_credit.issued`` to ``u_bank3/wr0_wdata[38]``
   top     func   fast    hold   -0.0006    -0.0006    0.0000  ``eng1_req_thread[0]`` to ``u_xbar.g_in[1].u_buffer.g_entry[1].stored_payload[97]``
   top     func   slow    hold   +0.1675    +0.1675    0.0000  ``eng1_req_thread[0]`` to the same register
   top     func   fast    setup  +2.5633    +2.5633    0.0000  ``eng2_rsp_ready`` to ``u_bank3/rsp_ready``
   top     shift  slow    setup  +3.0445    +3.0445    0.0000  ``u_tap.tdo`` to ``tdo``
   top     shift  fast    hold   -0.0006    -0.0006    0.0000  ``eng1_req_thread[0]`` to the same register
   top     mbist  slow    setup  -0.6118    -0.6118    0.0000  ``u_xbar.g_credit[2].u_credit.issued`` to ``u_bank3/wr0_wdata[38]``
   top     mbist  fast    hold   -0.0006    -0.0006    0.0000  ``eng1_req_thread[0]`` to the same register
   ======  =====  ======  =====  =========  =========  ======  ===========================================================

The other rows of each session (shift hold at the slow corner, mbist
setup at the fast corner and the like) agree to the same 0.1 ps. The
endpoints that miss agree too: 253 at the bank's slow corner, by 20.019 ns
in all, against sign-off's 234 setup and 19 output endpoints (18.74 and
1.277 ns), and 627 at the top, by 173.137 ns, against 627 and 173.1 ns.

4. Report lines
===============

The step's summary of the routed top, func, and sign-off's lines for the
same checks:

.. code-block:: text

   mode   corner check    slack_ns  missing  missed_ns  endpoint <- startpoint
   func   slow   setup     -0.6118      627   -173.137  u_bank3/wr0_wdata[38] <- u_xbar.g_credit[2].u_credit.issued$_DFF_PP0_/Q
   func   fast   hold      -0.0006        1     -0.001  u_xbar.g_in[1].u_buffer.g_entry[1].stored_payload[97]$_DFF_P_/D <- eng1_req_thread[0]

   fail setup/func/slow_1p08V_125C: -0.61179 ns (at least 0), u_xbar.g_credit[2].u_credit.issued$_DFF_PP0_/Q to u_bank3/wr0_wdata[38]; 627 of 14349 endpoints miss, by 173.1 ns in all
   fail hold/func/fast_1p32V_m40C: -0.00055 ns (at least 0), eng1_req_thread[0] to u_xbar.g_in[1].u_buffer.g_entry[1].stored_payload[97]$_DFF_P_/D; 1 of 14341 endpoints miss, by 0.00055 ns in all

5. ECO on the new figures
=========================

The top's ECO stage now reads the routed top's sign-off extraction, one
SPEF a corner, with the cuts of the technology LEF on the nets that it
changes. It repairs slew, setup (margin 0.02 ns) and hold (margin 0.03 ns,
input paths against the SDC's minimum input delay included) with both
corners loaded, routes again the nets of every cell that it adds, sizes or
moves, and writes its database and DEF. The step of section 2 then
extracts that DEF and times every mode and corner, and fails where hold
misses. It was run on the routed top of top_route_1 (``5_3_route``), by
``make -f flow/top.mk eco``, three times. Table 4 gives the figures of the
step for each result, func mode.

.. table:: Table 4. The routed top before and after the ECO, by the step, func

   =================================  ==========  =============  ==========  ========  =======  ==========
   Layout                             Setup, ns   Setup TNS, ns  Hold, ns    Cells     Nets     Router
                                      slow        slow (ends)    fast        changed   routed   violations
   =================================  ==========  =============  ==========  ========  =======  ==========
   ``5_3_route``, before the ECO      -1.5967     -517.2 (805)   -0.0257     n/r       n/r      0
   Layout of record, earlier ECO      -0.6118     -173.1 (627)   -0.0006     655       1,196    0
   Trial A, slew aim 0.6 ns           -1.1556     -151.1 (617)   +0.0601     2,005     3,374    0
   Trial A, second round              -0.9982     -163.0 (621)   +0.0601     435       811      1,353
   Trial B, the stage as kept         -0.5463     -165.9 (619)   +0.0600     1,491     2,672    23
   =================================  ==========  =============  ==========  ========  =======  ==========

Hold is met in every mode at both corners in each trial. The worst hold
is then a synchronizer in the TAP (+0.060 ns), and the worst input path
is at +0.061 ns. The shift and mbist modes give the same hold and, in
mbist, the same setup as func.

Trial A kept the earlier stages' slew aim of 0.6 ns. On the sign-off wires
slew repair then put 173 buffers on crossbar nets, and the reroute gave
their outputs 0.3 to 0.4 pF. Seven of the eight paths worse than the
layout of record ran through them (``load_slew40220``, a buf_2 on 0.315 pF
with a slew of 1.0 ns, on the way to ``u_bank2/wr0_tag[4]``), and the
session had expected -0.530 ns. A second round on trial A's own extraction
was not kept, because its detailed route gave up with 1,353 violations.
Trial B leaves the aim out, so slew is held to Liberty's limits and repair
added one buffer. Its session expected -0.558 ns, and the extraction after
the reroute gave -0.546 ns.

Trial B's detailed route left 23 violations (20 shorts, 3 spacing) within
(898, 871) to (907, 879) um, at bank 2's north-west corner, where the
layout of record has sign-off's 9 spacing faults along the banks' pin
edges. A second plain detailed route left 20 of them (203 s), and three
rounds that took away the wires of every net in a violation and routed
them again left 26, 24 and 23 (18 minutes). Trial B is therefore no
layout to hand off.

The hold margin was checked against the ECO's own view. Before repair the
session read the worst input path at -0.023 ns where the step read
-0.0257 ns. Of the 199 input-path endpoints that the repair left below
0.1 ns, the extraction after the reroute read none more than 9.7 ps below
the session. The repair aims past its margin, so the least input hold in
the session was 0.081 ns.

The bank's ECO stage (``make -f flow/bank.mk eco``) does the same on the
routed bank, with the same margins, and writes ``5_3_eco``. It was run on
the routed bank of bank_signoff_2 with that run's constraints (those of
commit ``6eba2fe``, since the bank's constraints have changed with the
crossing change since then). It added 18 hold cells on ``fill_data`` and
resized 5 cells, routed 43 nets again with no violation left, and the step
then read setup -0.3620 ns (253 endpoints, -20.33 ns) against -0.3605 ns
before, and fast hold +0.0809 ns against +0.0617 ns, in every mode. The
bank's final stage still opens ``5_2_route``, so the ECO's result does not
reach the final database yet.

The step's two failing conditions were each seen to fail on a bad input.
Timed on the SPEF written with a slash as divider, the routed top stopped
on 9,905 drivers with loads and no parasitics. With a hold floor of 0, the
layout of record stopped with "hold misses by 0.0006 ns in func at the
fast corner".


6. Not compared or not met
==========================

- No layout of the ECO stage was given to the sign-off command, and trial
  B's route is not clean. Sign-off's DRC, antenna, electrical and clock
  checks were not run on any ECO result, and the ECO repairs no antennas
  after its reroute.
- Trial A ran from an earlier form of the ECO script, which held its two
  procedures inline and wrote no input-path list; trial B ran from the
  script as kept.
- The ECO's check times only the stage's own layout. It was not run on the
  final database or the GDS, and the top's flat timing was not run.

- The typical corner was not timed by the step.
- Only the worst path of each check, and the count and sum of the missing
  endpoints, were compared. The endpoint lists were not compared one by
  one.
- The other items of sign-off's slack check (pulse width, clock gating on
  its own, the clock and electrical checks) are not part of the step.
- The bank's timing views, which the top is timed by, are written from the
  layout tool's extraction of the final bank, with the database's cut
  resistances and no corner scaling. Sign-off reads the same views, so the
  comparison holds, but the views' own delays are the kinder ones.
- The final stages' ``6_final.spef`` of both levels, which the hand-off,
  power and flat-timing scripts read, still come from the layout tool's
  extraction.
