..
   ===========================================================================
   protocol_model_2_1.rst : the pipeline model with release 2.1's raise
   ===========================================================================

####################################################################
protocol_model_2_1: the pipeline model with release 2.1's raise
####################################################################

The pipeline model (``model/pipeline.m``) gained the reservation count of
release 2.1 under its switch ``RAISE``, in two runs of ``make model``. The
rewrite path, which the forwarding registers do not see, was modelled
already; the raise makes it matter. ``FLUSHES`` lets a run send no flushes.
The message model keeps release 1.1's rule, since it does not know which
entry a probe rewrites. The runs used rumur at 4 threads and gcc 12.4 at
``-O2 -mcx16``, and took 9 minutes in all.

.. table:: Table 1. Runs of make model

   ====================  ============================  ==========  ===========  ======  ======
   Run                   Size                          States      Rules        Time    Result
   ====================  ============================  ==========  ===========  ======  ======
   protocol              3 threads, 3 lines            683,122     12,355,020   43 s    pass
   protocol_successor    4 threads, 4 lines            1,389,406   8,377,476    69 s    pass
   pipeline              2 threads, 2 sets, 2 tags     1,872,857   7,616,706    67 s    pass
   pipeline_record       3 threads, 1 set, 3 tags      1,618,580   9,361,394    114 s   pass
   pipeline_successor    4 threads, 1 set, loads       79,732      497,698      9 s     pass
   pipeline21            3 threads, 1 set, 2 tags      1,135,448   6,128,588    76 s    pass
   pipeline21_record     3 threads, 3 tags, no flush   1,673,945   9,236,790    109 s   pass
   ====================  ============================  ==========  ===========  ======  ======

The release 2.1 record model with flushes passed with 7,621,724 states in
566 s, over the five minutes that a model may take, so ``pipeline21_record``
sends no flushes. The six planted faults of release 2.1 (the raise removed
in both runs, the write limit lowered to 3, a reservation that ends at its
first raise, a refused flush raised again, a reservation that ends one
raise early) each failed with its property's message, and the 38 earlier
faults still fail (``make -f model/model.mk model-faults``, 8.4 minutes).

With the limit lowered to 3, the model shows the hazard of the rewrite path:
a flush miss clears the flag through the rewrite path, and the flush of
another thread at the next edge still sees the line reserved at the bound
and invalidates it. That is the fourth decision to see the line reserved,
within the bound of 9. At these sizes at most 5 or 6 writes saw a line
reserved, so the worst case of lost raises and the exact window are not
reached. By reasoning, not run: with four threads a recorded thread can be
refused once or twice more after a raise through the rewrite path made a
way usable, which the record bound of the specification's Table 17 would
count as a failure. The drain walk is not modelled.
