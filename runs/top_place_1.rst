..
   ===========================================================================
   top_place_1.rst : top level placed on a provisional bank view
   ===========================================================================

###############################################
top_place_1: top placement, provisional banks
###############################################

The L-shaped top was first placed while the bank partition had no views of its
own. A provisional abstract of 1,650 x 945 um with its pins on the north edge,
and a Liberty view with 1.26 ns clock-to-output and 1.5 ns setup on every pin,
stood in for the bank. The flow had no timing repair yet.

.. code-block:: text

   Synthesis: 27,436 cells (4 of them the bank boxes), 6,507 registers
   First placement: 37,470 cells (8,002 buffers), cell area 697,058 um2
   clk_core  WNS -2.14 ns  TNS -1,298.94 ns

Every bit of every bank's two write ports failed, by -1.6 to -2.1 ns. The path
ran from the bank's registered ``issued`` strobe to the corner's credit count
and allocator, through the crossbar and back to the bank, crossing the L twice
in one cycle. The fix was made in the RTL: the bank now sends its issue
decision unregistered and the corner registers it, so the path crosses the L
once. The credit loop stays at two cycles because the corner still sees the
freed entry in the cycle after issue.

A global-route probe overflowed Metal2 (148%) at the corner's boundary with
bank 2. The figures of this run rest on the provisional view and are
estimates.
