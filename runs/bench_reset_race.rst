..
   ===========================================================================
   bench_reset_race.rst : testbench race at the fall of the core reset
   ===========================================================================

################################################################
bench_reset_race: ports judged in the time step of a reset fall
################################################################

On the release 1.1 RTL the sign-off bench failed its ``resets`` run, with
every engine port and ``mem_fill_ready`` judged ready in core reset at one
edge. The fault was in the testbench, not in the RTL. The release 1.1 RTL was
run from a scratch tree, since this commit does not hold it.

1. Cause
========

The sign-off run (``signoff run signoff/dcache.toml --only design,bench``)
reported these lines from the ``resets`` run with seed 1.

.. code-block:: text

   ERROR edge 6451: eng0_req_ready is 1 in core reset
   ...
   ERROR edge 6451: eng7_req_ready is 1 in core reset
   ERROR edge 6451: memory channels in core reset: mem_req_valid 0, mem_wb_valid 0, mem_fill_ready 1

A scratch print of the time of each fall of ``rst_core_n`` and of each
error gave 55,310.874 ns for both. The reset came from the test's core reset
across a register read, and it fell in the same time step as the falling
edge of ``clk_core`` that closes edge 6451. The order of the two events in
that step is free. Here the reset came first, and the bench's falling-edge
block then judged the ports before the design's asynchronous clear had
reached them. A scratch print of every fall over the bench's eleven runs
found 51 falls on each RTL. On the 1.1 RTL only this one fell on a falling
edge of ``clk_core``, and on the release 1.0 RTL, whose traffic differs, none
did. The four-state simulator's ``resets`` run of the probe bench passes on
the 1.1 RTL with the bench before the fix, and its falls come at other times.

The same race had a second effect. The bench ended the open requests at that
edge and then sampled the ports before the clear, so at the next edge it
took a response for a request that it had already ended. A scratch copy of
the bench that moved the fall of every core reset pulse onto a falling edge
of ``clk_core`` showed both messages on the 1.1 RTL.

.. code-block:: text

   ERROR edge 827: eng0_req_ready is 1 in core reset
   ERROR edge 828: response on port 2 for thread 33, which has no request open there

2. Fix
======

The testbench notes the time of the fall (``core_reset_fall``) before it
drives ``rst_core_n`` low, in ``power_on``, ``core_reset_pulse`` and the
core register test. Every process of that time step then sees the time,
whichever runs first. At an edge in that time step the port watch does not
judge the ports against the reset, and the open requests are ended at the
next edge. That edge is treated as coming just before the reset, and the
ports sampled there count as seen before it. Every later edge of the reset
is judged as before, so a port that is ready at any of them still fails.

The other checks that read a reset were examined for the same race. The
memory model and the bench's response-hold check judge a channel only while
the reset is high, and in the step of a fall they see either the design's
values from before it or the reset itself. The AHB-Lite master judges
nothing while ``hresetn`` is low. The TAP is checked by scans after
``trst_n`` is released, and ``trst_n`` falls 5 ns after a rising edge of
``tck``, never on an edge. None of these was changed.

3. Runs
=======

Table 1 gives the sign-off runs of the bench and the probe bench's runs in
the four-state simulator (``make -f checks/checks.mk probe-bench``), before
and after the fix. The runs with every fall on an edge used a scratch copy
of the bench that delays each core reset pulse to the next falling edge of
``clk_core``.

.. table:: Table 1. Runs before and after the fix

   =================  ===========  ===========  =====================================================
   Run                RTL          Bench        Result
   =================  ===========  ===========  =====================================================
   before_1_1         1.1          before       design 14 of 14, bench 15 of 16: ``resets`` fails
   after_1_1          1.1          after        design 14 of 14, bench 16 of 16
   after_1_0          1.0          after        design 14 of 14, bench 16 of 16
   after_1_0_bank     1.0          after        ``dcache_bank``: design 14 of 14, bench 14 of 14
   probe_1_0          1.0          after        probe bench, 5 of 5 runs pass
   edge_falls_before  1.1          before       bench 14 of 16: ``resets`` and ``replacement`` fail
   edge_falls_after   1.1          after        bench 16 of 16, 39 edges not judged
   =================  ===========  ===========  =====================================================

In after_1_1 the bench leaves exactly one edge unjudged over all its runs,
edge 6451 of ``resets``, where ``eng0_req_ready`` was still 1 in that step.
after_1_0 leaves none. The throughput figures are unchanged in every
sign-off run of the table
(3.658 accesses per cycle at full load, 0.883 at a quarter load, nine-cycle
load hit).

4. Bad input
============

A scratch copy of the 1.1 RTL held each port's ``req_ready`` at its last
value until the second rising edge of ``clk_core`` after the fall of
``rst_core_n``. Each port then stays ready for at least one cycle into the
reset. Table 2 gives the fixed bench's runs on it.

.. table:: Table 2. Runs on the bad input

   =================  ===========================================================================
   Run                Result
   =================  ===========================================================================
   bad_ready          bench 13 of 16: ``resets``, ``ahb`` and ``replacement`` fail
   bad_ready_edges    bench 13 of 16, and each of the 39 unjudged edges is followed by an error
                      at the next edge
   =================  ===========================================================================

The first error of bad_ready is shown below, followed by that of
bad_ready_edges, where the reset fell in the time step of edge 827 and that
edge was not judged.

.. code-block:: text

   ERROR edge 827: eng0_req_ready is 1 in core reset
   ERROR edge 828: eng0_req_ready is 1 in core reset

The 1.1 RTL, the scratch prints and the bad input are not committed. The
gate-level, coverage and mutant checks were not rerun for this change.
