..
   ===========================================================================
   top_place_9.rst : top placement by unit boxes, to a global route
   ===========================================================================

####################################################
top_place_9: unit boxes, and the top's global route
####################################################

The placed top of top_place_8 overflowed global routing by 441,534 tracks
around the corner, with 30% of every layer kept back. A count of the
router's guides in the corner and the band's west end gave about 6.8 m of
wire where the layers, less that reserve, hold about 7.6 m, and nearly half
of it was the port input buffers' granted requests: each of the 824 granted
bits met the eight write multiplexers in eight places, because those
multiplexers were flattened and spread over the whole corner. The memory
side was crowded too: the four banks' writeback and miss buffers were held
together under the notch, and the router ran their wires through the notch.

The runs below changed one thing at a time from the same netlist and the
same bank views, and were judged by a global-route probe after placement.
Table 1 gives the runs that decided something. Overflow is in tracks over
Metal2 to Metal5 with 15% kept back unless the row says otherwise, and
setup is the placed slack at the slow corner with ideal clocks.

.. table:: Table 1. Placement trials of the top

   ===========  ========================================================  ==========  ========
   Trial        Change                                                    Overflow    Setup
   ===========  ========================================================  ==========  ========
   base         top_place_8's settings                                    348,801     -1.34
   boxes        multiplexers kept as a level of their own, each port's    160,365     -0.89
                buffers in a box beside its pins, a crossbar box
   corner_1500  the same, corner widened to 1,500 um                      124,654     -1.83
   free_out     port output buffers placed freely (1,200 um corner)       62,523      -0.95
   free_all     port input buffers placed freely too                      63,166      -0.23
   queues_900   each bank's miss and writeback buffers in the band        8,908       -0.13
                beside its memory pins, 900 um corner
   counters     the event counters in the queue boxes, two-part           13,025      +0.18
                crossbar box, bank views of the routed bank
   released     boxes released after global placement, 10% kept back      1,589       +0.55
   ===========  ========================================================  ==========  ========

Widening the corner helped little once the buffers were boxed, and the
corner stays at the specification's 900 um. Moving the output multiplexers'
response picks into the crossbar box (an RTL trial, not kept) raised the
overflow to 256,348, since each port then needs two picked responses
instead of the shared bank responses. Bit slices of the write multiplexers,
held in strips of the crossbar box by each output bit's place on the bank
edge, did not legalize: the legalizer treats a box as closed to every other
cell.

That also explained the last step. With the boxes kept through
legalization and repair, the repair and hold buffers of every net that
crossed a box were pushed out of it. Released after global placement, the
boxes only steer the placer, and the probe fell from 13,025 to 1,589 tracks.

The flow's own global route after the clock tree then kept back 5% of
Metal2 and nothing of the layers above, because the top's wires use about a
third of the tracks and no standard-cell pin lies on them. Two more causes
were found on the way and fixed. The TopMetal1 straps' via stacks to the
rails were as wide as the straps and closed Metal2 to Metal5 under every
strap (the overflow lay in 50 um columns); two cuts across the strap, as in
the bank, cleared them. The banks' west edges now lie on gcell lines.

.. code-block:: text

   Metal2          679364        125091           18.41%             0 /  1 /  3
   Metal3          929778        294312           31.65%             0 /  0 /  0
   Metal4          916050        262857           28.69%             0 /  0 /  0
   Metal5          891396        374346           42.00%             0 /  0 /  0
   Total          3416588       1056606           30.93%             0 /  1 /  3

The last full route leaves one to three tracks over the Metal2 reserve on
two or three gcell edges beside bank 2's north-west corner, where the
crossbar's wires turn into the band, and no edge over its real track count.
The global route stage leaves up to ten such tracks to the detailed router.

Not judged here: detailed routing and the routed timing, which the
top_route records give.
