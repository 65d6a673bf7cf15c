..
   ===========================================================================
   band_study.rst : band height and write multiplexers in the band
   ===========================================================================

######################################################
band_1 to band_4: band height and write multiplexers
######################################################

These four runs kept each bank's two write multiplexers as their own level
from synthesis and held them in a strip of the band in line with that bank's
write pins, so that the corner sends one bus of the eight ports' granted
requests into the band. The port input buffers and the allocator stayed in
the corner. Every figure is at the slow corner with ideal clocks, on the bank
abstract and slow view that top_place_7 read, against top_place_7.

.. table:: Table 1. Runs against top_place_7

   ============  ===========  =========  =========  =========  =========  =========
   Figure        top_place_7  band_1     band_2     band_3     band_4     Limit
   ============  ===========  =========  =========  =========  =========  =========
   band, um      461.16       514.08     514.08     514.08     782.46
   die, um       4,230 x      4,230 x    4,230 x    4,230 x    4,230 x
                 2,253        2,306      2,306      2,306      2,574
   clk_core WNS  -0.31        -0.91      -1.38      -0.98      -0.52      -0.43
   clk_core TNS  -1.27        -275.7     -453.1     -232.8     -76.5
   placed cells  45,200       47,020     47,233     48,706     50,257
   Metal2        176,496      214,692    244,098    98,556     216,865
   Metal3        n/r          36,850     43,363     129,876    20,089
   Metal4        176,908      191,072    238,767    121,299    202,674
   Metal5        n/r          45,502     52,645     135,362    26,514
   overflow      428,207      488,116    578,873    485,093    466,142
   ============  ===========  =========  =========  =========  =========  =========

band_1 set the band from a count of the wires at its busiest cut, above the
west part of bank 1 (1,369 wires, 514 um). band_2 moved every multiplexer
strip to the band's south edge, and the strip of bank 0 then crowded the
corner's top edge. band_3 also moved the port output buffers and the response
router into the band east of the corner, which halved the overflow on the
vertical layers but tripled the demand on Metal3 and Metal5 where the
response logic met the request bus (5,305 wires across one cut, against
1,713 tracks). band_4 took band_1's floorplan with a band sized from
band_1's measured crossings, engine ports 0 to 3 in the band's lower half
and the corner, and a setup repair with a higher price of area and a second
pass.

The request bus did not relieve the corner. Its repeater trees split each
bit into two branches, so the bus crossed the band's busiest cut about twice
per bit (1,716 of 2,603 crossings in band_1), and the corner's top edge still
carried about 8,300 vertical crossings. In band_4 the band routes except at
its east end, and nearly all of the remaining overflow lies in the corner on
Metal2 and Metal4, where the engine request pins, the port buffers' payload
and the banks' responses need about twice the tracks that the corner has, by a count of the
router's guides.

Setup missed the limit in every run. band_3's worst path runs from a port
buffer's eligibility register through the allocator (about 4.2 ns) and the
granted-request multiplexer onto the bus, which takes 1.6 to 2.0 ns to bank
3's multiplexer:

.. code-block:: text

   u_xbar.g_in[7].u_buffer.u_granted/remap28839/Y (sg13g2_nand2_2)     4.984
   u_xbar.g_in[7].u_buffer.u_granted/rebuffer11707/X (sg13g2_buf_2)    6.942
   u_bank3/wr0_mask[1] (dcache_bank)                                   7.610
   data required 6.775, slack -0.836

No run improved the overflow within the setup limit, so none was kept. The
routed layout, hold after the clock tree and the second corner were not
checked.
