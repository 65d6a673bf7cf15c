..
   ===========================================================================
   clock_levels_1.rst : top clock tree trimmed to the banks' insertion delay
   ===========================================================================

###########################################################
clock_levels_1: bank clock pins trimmed to their views
###########################################################

In top_signoff_1 the clock-level check saw every bank's registers clocked
0.30 to 0.43 ns before the top's register mean at the slow corner, against a
window of 0.30 ns, and boundary register pairs 0.68 ns apart against 0.60 ns.
The tree builder takes each bank's insertion delay from the
max_clock_tree_path of its view, but it balances the four bank pins against
the top's 6,382 registers only coarsely: on the routed layout of record, with
the flow's own extraction, the banks' registers lay 0.12 to 0.23 ns before
the top's mean, and bank 0 was 0.10 ns later than bank 1.

The clock tree stage now trims each bank pin after the tree is built. For
each bank and corner it reads the pin's arrival and slew, looks up the
max_clock_tree_path of the bank's view at that slew, and takes the top's
register mean less both as the delay that the pin still lacks. Buffers
(sg13g2_buf_1 to sg13g2_buf_16) are then put in ahead of the pin, one at a
time and each of the size that brings the worse corner nearest zero, until no
size brings it nearer. They are set dont_touch, so that repair keeps them.

Two choices rest on the layout of record, measured flat with the flow's
extraction before the change. The view's max path matched the mean of a
bank's registers behind its pin within 0.02 ns at the slow corner and lay
0.07 ns over at the fast corner, while the middle of the min and max paths
fell about 0.17 ns short at slow, so the max path is used. The offsets are
judged on a placement estimate with the extraction rules, read in a trial
that is taken back before repair. That estimate put the top's register mean
less each bank pin within 0.04 ns of the routed figure at both corners, where
the stage's plain estimate was up to 0.12 ns short at slow.

The tree stage gave the trim in Table 1 (``reports/cts_bank_delays.rpt``).

.. table:: Table 1. Trim at the clock tree stage, ns

   ========  =========  =========  ==========  ==========  ======  =============
   Bank      Want slow  Want fast  Added slow  Added fast  Left    Buffer
   ========  =========  =========  ==========  ==========  ======  =============
   u_bank0   0.081      0.019      0.084       0.038       0.019   sg13g2_buf_16
   u_bank1   0.188      0.105      0.202       0.079       0.026   sg13g2_buf_4
   u_bank2   0.136      0.053      0.120       0.050       0.016   sg13g2_buf_8
   u_bank3   0.172      0.088      0.202       0.080       0.029   sg13g2_buf_4
   ========  =========  =========  ==========  ==========  ======  =============

The top was rebuilt from the placement of the layout of record through the
tree, global route and detailed route with the committed scripts and the
routed bank's views, on 4 threads. The routed top (0 violations) was checked
with ``make -f checks/levels.mk clock-levels flat-timing``, its top netlist
and parasitics pointed at the rebuilt layout, and the layout of record was
checked the same way at the same stage. Each was read with the flow's own
extraction and with sign-off's (the kit's rules, the technology LEF's cut
resistances, capacitance scaled by 1.12 at slow and 0.88 at fast), which
reproduced sign-off's SPEF of the layout of record byte for byte apart from
its date line. Table 2 gives the func mode; mbist gave the same clock
figures, and shift passed in both layouts.

.. table:: Table 2. Bank register mean less top register mean, and worst boundary pair, ns

   ========  ======  ==============  ==============  ==========  ==========
   Layout    Corner  Banks, flow     Banks,          Pair,       Verdict,
                     extraction      sign-off        sign-off    sign-off
   ========  ======  ==============  ==============  ==========  ==========
   before    slow    -0.12 to -0.23  -0.30 to -0.44  -0.684      FAIL
   before    fast    -0.11 to -0.19  -0.16 to -0.25  -0.386      PASS
   after     slow    -0.06 to +0.03  -0.13 to -0.20  +0.430      PASS
   after     fast    -0.07 to -0.09  -0.09 to -0.12  +0.254      PASS
   ========  ======  ==============  ==============  ==========  ==========

With the flow's extraction every session passed the clock-level check in
both layouts, and the worst pair fell from -0.427 to -0.253 ns at slow. The
check's own lines for the rebuilt top read, with sign-off's extraction:

.. code-block:: text

   u_bank1 mean less top mean                  -0.146     0.300  met
   u_bank2 mean less top mean                  -0.196     0.300  met
   boundary pair skew                           0.430     0.600  met
   PASS: clock levels func slow

Flat timing of the same routed tops, before the ECO, is given in Table 3.

.. table:: Table 3. Flat timing of the routed top before the ECO, func, ns

   ==========  ===========  ===========  ===============  ===============
   Layout      Extraction   Setup slow   Hold slow        Hold fast
                            WNS / TNS    WNS              WNS / TNS
   ==========  ===========  ===========  ===============  ===============
   before      flow         -0.867 /     +0.035           -0.075 / -4.93
                            -197.2
   after       flow         -0.664 /     +0.141           -0.026 / -0.10
                            -16.3
   before      sign-off     -1.525 /     -0.136           -0.152 / -93.4
                            -603.8
   after       sign-off     -1.202 /     +0.067           -0.031 / -0.40
                            -170.0
   ==========  ===========  ===========  ===============  ===============

The flow's own figures of the top alone moved alike: global route -0.713 ns
(TNS -20.9) against -1.214 (-279.6), and the routed top -0.740 (-15.7)
against -0.937 (-151.2). Not all of that gain is the trim's, because repair
after the tree ran on a different tree.

The ECO did not complete on the rebuilt top, so it has no final database,
GDS or sign-off run. Its repair changed 365 cells and 665 nets, where the
layout of record's changed 655 and 1,196. The committed single-round ECO
route left 30 violations. The retrying route of commit ``8d5a720`` went on
to 18, 10, 9, 9 and 4 over its six rounds, the last four shorts on Metal2,
Metal3 and Metal5 within 10 um of x = 903, y = 876 um, beside bank 2's
north-west corner, and the extraction then refused the layout (RCX-0577).
The figures above are therefore those of the routed top before its ECO.
The ECO repairs data paths only and the trim buffers are dont_touch, but
that the tree is unchanged by it is unchecked.

Under sign-off's extraction the banks still lie 0.13 to 0.20 ns early at
slow, because its slow corner scales capacitance by 1.12 and the top's
longer tree slows more than the bank pins. The trim centres on the flow's
own extraction model, so the margin left under sign-off's is 0.10 ns. The
check's top register skew was held against the skew in the top's last
sign-off report, which is of the layout of record, because the rebuilt top
had no sign-off run.
The cell-name guard of the stage was seen to stop it on a fast view whose
cell was renamed.
