..
   ===========================================================================
   crossing_model.rst : queue, response and landing depths after the L change
   ===========================================================================

#####################################################
crossing_model: depths for the register-to-register L
#####################################################

The crossings of the L now run from a register to a register in a cycle of
their own (specification, section 4.1). The request credit loop grows from 2
to 3 cycles, the response leaves the bank at edge 7 into a landing buffer at
the corner, and the landing buffer returns its own credits over a 3-cycle
loop. The throughput model was changed to this structure and run again to
choose the request queue depth Q, the response FIFO depth ``RSP_DEPTH`` and
the landing buffer depth ``LANDING_DEPTH``.

1. Runs
=======

The sweep is the model's built-in list, and the single points were given by
plusargs to the same binary. Every run uses the seed 0x1DC00A6B, 1,000 warm-up
cycles and 100,000 measured cycles.

.. code-block:: text

   make -f model/model.mk MODEL_BUILD=build/model_h1 throughput
   build/model_h1/throughput/throughput +queue_depth=3 +response_depth=6 +landing_depth=3 +threads_per_port=8
   build/model_h1/throughput/throughput +queue_depth=4 +response_depth=6 +landing_depth=3 +threads_per_port=8
   build/model_h1/throughput/throughput +queue_depth=2 +credit_delay=1 +response_depth=6 +landing_depth=3
   build/model_h1/throughput/throughput +queue_depth=3 +credit_delay=2 +response_depth=6 +landing_depth=3
   build/model_h1/throughput/throughput +queue_depth=3 +response_depth=6 +landing_depth=2
   build/model_h1/throughput/throughput +queue_depth=3 +response_depth=6 +landing_depth=3 +threads_per_port=1

A few lines of ``build/model_h1/throughput.log`` are shown below, with the
columns Q, ``RSP_DEPTH``, ``LANDING_DEPTH``, credit loop, dirty evictions per
thousand, threads per port, accesses per cycle, latency (mean, minimum,
maximum) and the share of issues taken by the bypass.

.. code-block:: text

       3        5        3       3        0         0      3.121    14.22     8    39    47.5
       3        6        3       3        0         0      3.690    12.54     8    34    95.9
       3        6        3       3       50         0      3.516    13.00     8    37    83.7
       4        6        3       3        0         0      3.736    13.30     8    35    12.6
       3        6        4       3        0         0      3.690    12.54     8    34    95.9

2. Results
==========

Table 1 gives accesses per cycle over Q and ``RSP_DEPTH`` with
``LANDING_DEPTH`` at 3, with evenly spread hits from all ports offered in
every cycle, and in parentheses with 50 dirty evictions in every thousand
accesses.

.. table:: Table 1. Accesses per cycle, landing buffer of 3, credit loop of 3

   ====  ===============  ===============  ===============  ===============
   Q     RSP_DEPTH 5      RSP_DEPTH 6      RSP_DEPTH 7      RSP_DEPTH 8
   ====  ===============  ===============  ===============  ===============
   3     3.121 (3.055)    3.690 (3.516)    3.690 (3.516)    3.690 (3.516)
   4     3.142 (3.076)    3.736 (3.549)    3.734 (3.556)    3.735 (3.556)
   5     3.158 (3.090)    3.750 (3.564)    3.742 (3.577)    3.738 (3.579)
   6     3.170 (3.103)    3.755 (3.576)    3.752 (3.593)    3.753 (3.597)
   7     3.180 (3.114)    3.758 (3.585)    3.766 (3.606)    3.764 (3.611)
   8     3.189 (3.123)    3.770 (3.597)    3.772 (3.618)    3.775 (3.622)
   ====  ===============  ===============  ===============  ===============

With a landing buffer of 4 the figures at Q = 3 are those of Table 1 for
every ``RSP_DEPTH``. At deeper queues they differ by at most 0.008 with hits
and by up to 0.021 with dirty evictions, at ``RSP_DEPTH`` 6 (3.606 against
3.585 at Q = 7), where a fourth landing entry does the work of a seventh FIFO
entry. Table 2 gives the single points.

.. table:: Table 2. Single points (hits unless stated)

   ====  =========  =======  ======  ==================  ==============  ==================
   Q     RSP_DEPTH  Landing  Loop    Other               Accesses/cycle  Latency, mean, max
   ====  =========  =======  ======  ==================  ==============  ==================
   3     6          3        3       8 threads per port  3.678           12.40, 34
   4     6          3        3       8 threads per port  3.717           12.92, 34
   2     6          3        3                           2.491           15.64, 47
   3     6          3        4                           2.798           14.60, 45
   4     7          3        4                           3.691           12.56, 33
   3     6          2        3                           2.534           19.24, 51
   4     7          2        3                           2.551           21.52, 54
   3     6          3        3       1 thread per port   0.800           8.00, 8
   ====  =========  =======  ======  ==================  ==============  ==================

3. Choice
=========

The request credit loop is 3 cycles, so Q = 2 is no longer legal, and the
model confirms it at 2.491 accesses per cycle. Q = 3 is the smallest legal
depth and gives 3.690, 2.5% above the target of 3.6, against 3.687 at Q = 2
with the old 2-cycle loop. Deeper queues add at most 0.08, and the size rule
of the specification, section 10.6, asks for the smallest depth that keeps
the target, so Q is 3. At Q = 3 the bank issues 96% of its probes through
the bypass, straight from the crossbar output register.

The response credit loop is 6 cycles, so ``RSP_DEPTH`` 5 caps a bank at
5/6 of an issue per cycle, and the model gives 3.121. Six entries keep the
figure at Q = 3, and more entries change nothing there, so ``RSP_DEPTH`` is
6 (8 before).

The landing credit loop is 3 cycles. Two entries lose a third of the
response bandwidth (2.534), three keep the figure, and at Q = 3 four add
nothing, so ``LANDING_DEPTH`` is 3.

Table 3 compares the structure before and after the change at the chosen
depths.

.. table:: Table 3. Before and after, throughput model

   ===============================  ==================  ====================
   Figure                           Frozen RTL          After the L change
   ===============================  ==================  ====================
   request credit loop, cycles      2                   3
   response credit loop, cycles     7                   6
   landing credit loop, cycles                          3
   Q, RSP_DEPTH, LANDING_DEPTH      2, 8, none          3, 6, 3
   accesses per cycle, hits         3.687               3.690
   with 50 dirty per thousand       not run at Q = 2    3.516
   with 8 threads per port          not run at Q = 2    3.678
   minimum latency, cycles          8                   8
   ===============================  ==================  ====================

The frozen RTL's figure is the seven-entry row of the earlier model (run
queue_depth). Its bank held 8 response entries.

4. Seeded faults
================

Both seeded faults of the model were run with
``make -f model/model.mk MODEL_BUILD=build/model_h1 VERILATOR_JOBS=1``, and
both failed as required. One queue credit too many did not overflow a queue
with hits alone in 2,000 cycles at Q = 4, since the third cycle of the loop
keeps an entry in flight, so the fault's run now adds 50 dirty evictions per
thousand, whose bubbles stall issue and let the queue fill. One landing
credit too many overflows a landing buffer only after a head has waited for
several cycles, which 20,000 cycles did not show and 100,000 did.

.. code-block:: text

   throughput-extra-credit: failed as expected (queue overflow)
   throughput-extra-landing-credit: failed as expected (landing buffer overflow)

5. Limits of the result
=======================

- With 50 dirty evictions per thousand the figure is 3.516 at Q = 3, below
  3.6, and no Q within 2 to 8 reaches 3.6 at ``RSP_DEPTH`` 6. The target is
  stated for hits, and this is listed as a weakness, as it was for the
  frozen RTL (3.564 at Q = 4).
- At Q = 3 no spare entry is left in the request loop. One more cycle in the
  credit return drops the figure to 2.798, so the RTL must keep the loop at
  exactly 3 cycles.
- The model has no fills, replays, misses or response backpressure from the
  engines, and its threads are unlimited unless a count is given. The
  ``full_load`` bench run on the changed RTL, which has 64 threads, has not
  been made.
