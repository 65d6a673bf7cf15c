..
   ===========================================================================
   queue_depth.rst : choice of the request queue depth
   ===========================================================================

#######################################
queue_depth: request queue of Q entries
#######################################

The plan sets Q within 2 to 8, and not below the credit loop, to bring the
placed total nearest the specification's 76,000 cells, counted at the first
synthesis and the first placement of each level.

.. table:: Table 1. Cells at Q = 4, first synthesis and first placement

   ==================  ===========  ==========
   Level               Synthesis    Placement
   ==================  ===========  ==========
   bank (each)         11,239       14,773
   top (banks aside)   27,584       42,462
   total, four banks   72,540       101,554
   ==================  ===========  ==========

The total is about 34% over 76,000 as placed, and almost all of the excess is
the top's crossbar (about 22,000 cells at synthesis against the plan's 16,000
for the whole top). The queue cannot absorb it, so the smallest legal depth
was taken. The credit loop is two cycles (grant at t, grant again at t+2),
so Q = 2 is legal.

.. table:: Table 2. Q = 4 against Q = 2

   ==========================  ========  ========
   Figure                      Q = 4     Q = 2
   ==========================  ========  ========
   bank cells at synthesis     11,239    10,462
   full_load accesses/cycle    3.689     3.674
   cycle model accesses/cycle  3.750     3.687
   ==========================  ========  ========

The bench figures come from the sign-off bench check on the RTL, and both are
limited by the 64 threads at a mean latency of about 15 cycles. The cycle
model's figures are from its seven-entry response FIFO rows. Q = 2 saves about
3,100 cells over four banks and leaves 2% of margin on the 3.6 target.
With dirty evictions the margin is smaller (3.564 at Q = 4 in the model with
50 dirty evictions in every thousand accesses), but the target is stated for
hits alone.
