..
   ===========================================================================
   integration.rst : placing the data cache in the chip
   ===========================================================================

##############################################
Vestryn-DC Data Cache: Integration Notes
##############################################

The block ``dcache`` is an L-shaped hard macro in IHP SG13G2. It holds four
instances of the bank partition ``dcache_bank``, the crossbar to eight engine
ports, the miss and writeback queues to the memory controller, the AHB-Lite
registers, the memory BIST controller and a test access port. The memory
controller sits in the notch at the block's north-east corner, so that the
block's memory pins face it across the notch's two inner edges. The block is
placed unrotated and unmirrored, with its origin at the lower left corner of
its bounding box.

Tables 1 to 5, with the sentences that introduce and follow them, are written
from the routed top's DEF and the bank's abstract by
``checks/integration_tables.tcl`` (``make -f checks/handoff.mk
integration-tables``) and are not edited by hand. They were last written from
the routed layout of release 2.0 (run top_route_4, which the release's own
run rebuilt).

These notes describe release 2.2, a metal-only revision of release 2.0 whose
base layers are release 2.0's. Its ports, pins, pin order, outline and notch
are those of releases 1.0 to 2.0, so the block stands where they stood, and
only the bank sites inside the outline differ from release 1.0's. Release
2.2 keeps release 2.1's bank, and like release 2.1 it is not signed off:
the banks' tag loop misses setup at the slow corner by 1.875 ns, and their
timing views carry that miss as a minimum period of 10.455 ns at the banks'
clock pins (runs release_7 and release_8). A chip that needs
116.64 MHz at the slow corner takes release 2.0 (commit ``f72fccb``), whose
outline and pins are the same. Each figure names the run
that made it.

=========================
1. Outline and placement
=========================

1.1 Outline
-----------

The die is the bounding box less the notch. The north row holds banks 0 and 1,
mirrored about the x axis, and the south row holds the corner region and
banks 2 and 3. The band of top-level logic lies between the rows.

.. generated outline

Table 1 gives the outline and the bank sites. The L covers 8.99 mm2.

.. table:: Table 1. Outline and bank sites (um)

   +-----------------------------------------+--------------------+--------------------+-------------------+
   | Item                                    | Lower left         | Upper right        | Size              |
   +=========================================+====================+====================+===================+
   | Die, bounding box                       | (0.00, 0.00)       | (4233.12, 2298.24) | 4233.12 x 2298.24 |
   +-----------------------------------------+--------------------+--------------------+-------------------+
   | Notch                                   | (3430.08, 1383.48) | (4233.12, 2298.24) | 803.04 x 914.76   |
   +-----------------------------------------+--------------------+--------------------+-------------------+
   | ``u_bank0`` (mirrored about the x axis) | (64.80, 1372.14)   | (1715.04, 2291.94) | 1650.24 x 919.80  |
   +-----------------------------------------+--------------------+--------------------+-------------------+
   | ``u_bank1`` (mirrored about the x axis) | (1735.20, 1372.14) | (3385.44, 2291.94) | 1650.24 x 919.80  |
   +-----------------------------------------+--------------------+--------------------+-------------------+
   | ``u_bank2`` (upright)                   | (921.60, 3.78)     | (2571.84, 923.58)  | 1650.24 x 919.80  |
   +-----------------------------------------+--------------------+--------------------+-------------------+
   | ``u_bank3`` (upright)                   | (2577.60, 3.78)    | (4227.84, 923.58)  | 1650.24 x 919.80  |
   +-----------------------------------------+--------------------+--------------------+-------------------+

The notch's inner edges carry 208 memory pins, whose shapes lie 0.30 um
inside the edges.

.. end generated outline

1.2 The memory controller in the notch
--------------------------------------

The memory controller takes the notch. Its pins for the read request channel
face the notch's west edge, beside bank 1, and its pins for the writeback and
fill channels face the notch's south edge, above the band. The edge, layer,
first offset from the notch's inner corner, pitch and order of every memory
pin are given in "Vestryn-DC Data Cache: Memory Interface Pin Order",
sections 2 and 3. The offsets count from the inner corner of Table 1, so the
controller's pins keep their order and spacing if the bank height changes.

The abstract's SIZE is the bounding box, which includes the notch. The notch
holds no blockage of the abstract on any layer, so the controller is placed in
it as a fixed instance that overlaps the block's bounding box. The overlap is
intended, and a placement check that compares bounding boxes will report it. The abstract's
blockages on each memory pin's own layer cover the pin and the strip between
it and the notch's edge (section 10), so the controller's wires must be allowed
to reach a pin under a blockage of its macro.

The memory controller must run on ``clk_core`` and be reset by ``rst_core_n``
together with the cache, because no fill or writeback may cross a core reset
("Vestryn-DC Data Cache: Interface Specification", section 3.3). The other
rules that the controller keeps are given in the same section.

=======
2. Pins
=======

Engine ports 0 to 3 are on the west edge, north to south, and engine ports 4
to 7 on the south edge of the corner region, west to east. AHB-Lite, test and
clock pins are on the north edge of the west leg. The memory pins are on the
notch's inner edges (section 1.2). The tables of this section are generated
and give the centre of each bus's first and last pin along its edge, with the
bits in the order in which they are met.

.. generated pin_shapes

Every pin shape on these edges is 0.20 um wide and 0.72 um deep and touches the edge.

.. end generated pin_shapes

2.1 West edge
-------------

.. generated pins_west

Table 2 lists the 736 pins of the west edge in order.

.. table:: Table 2. Pins of the west edge, north to south, y of each pin centre (um)

   +---------------------+---------+--------+---------+---------+
   | Signal              | Bits    | Layer  | First   | Last    |
   +=====================+=========+========+=========+=========+
   | ``eng0_req_valid``  | -       | Metal3 | 1369.62 | 1369.62 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_req_ready``  | -       | Metal3 | 1367.94 | 1367.94 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_req_op``     | 0 to 1  | Metal3 | 1366.26 | 1364.16 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_req_thread`` | 0 to 5  | Metal3 | 1362.48 | 1353.24 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_req_mask``   | 0 to 7  | Metal3 | 1351.56 | 1338.96 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_req_addr``   | 0 to 27 | Metal3 | 1337.28 | 1288.14 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_req_wdata``  | 0 to 63 | Metal3 | 1286.46 | 1172.22 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_rsp_valid``  | -       | Metal3 | 1170.54 | 1170.54 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_rsp_ready``  | -       | Metal3 | 1168.44 | 1168.44 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_rsp_status`` | 0 to 1  | Metal3 | 1166.76 | 1165.08 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_rsp_thread`` | 0 to 5  | Metal3 | 1163.40 | 1154.16 |
   +---------------------+---------+--------+---------+---------+
   | ``eng0_rsp_rdata``  | 0 to 63 | Metal3 | 1152.48 | 1038.24 |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_req_valid``  | -       | Metal3 | 1028.16 | 1028.16 |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_req_ready``  | -       | Metal3 | 1026.48 | 1026.48 |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_req_op``     | 0 to 1  | Metal3 | 1024.80 | 1022.70 |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_req_thread`` | 0 to 5  | Metal3 | 1021.02 | 1011.78 |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_req_mask``   | 0 to 7  | Metal3 | 1010.10 | 997.50  |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_req_addr``   | 0 to 27 | Metal3 | 995.82  | 946.68  |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_req_wdata``  | 0 to 63 | Metal3 | 945.00  | 830.76  |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_rsp_valid``  | -       | Metal3 | 829.08  | 829.08  |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_rsp_ready``  | -       | Metal3 | 826.98  | 826.98  |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_rsp_status`` | 0 to 1  | Metal3 | 825.30  | 823.62  |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_rsp_thread`` | 0 to 5  | Metal3 | 821.52  | 812.70  |
   +---------------------+---------+--------+---------+---------+
   | ``eng1_rsp_rdata``  | 0 to 63 | Metal3 | 811.02  | 696.78  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_req_valid``  | -       | Metal3 | 686.70  | 686.70  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_req_ready``  | -       | Metal3 | 685.02  | 685.02  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_req_op``     | 0 to 1  | Metal3 | 682.92  | 681.24  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_req_thread`` | 0 to 5  | Metal3 | 679.56  | 670.32  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_req_mask``   | 0 to 7  | Metal3 | 668.64  | 656.04  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_req_addr``   | 0 to 27 | Metal3 | 653.94  | 605.22  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_req_wdata``  | 0 to 63 | Metal3 | 603.54  | 489.30  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_rsp_valid``  | -       | Metal3 | 487.62  | 487.62  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_rsp_ready``  | -       | Metal3 | 485.52  | 485.52  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_rsp_status`` | 0 to 1  | Metal3 | 483.84  | 482.16  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_rsp_thread`` | 0 to 5  | Metal3 | 480.06  | 471.24  |
   +---------------------+---------+--------+---------+---------+
   | ``eng2_rsp_rdata``  | 0 to 63 | Metal3 | 469.56  | 355.32  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_req_valid``  | -       | Metal3 | 345.24  | 345.24  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_req_ready``  | -       | Metal3 | 343.56  | 343.56  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_req_op``     | 0 to 1  | Metal3 | 341.46  | 339.78  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_req_thread`` | 0 to 5  | Metal3 | 338.10  | 328.86  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_req_mask``   | 0 to 7  | Metal3 | 327.18  | 314.58  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_req_addr``   | 0 to 27 | Metal3 | 312.48  | 263.76  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_req_wdata``  | 0 to 63 | Metal3 | 262.08  | 147.84  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_rsp_valid``  | -       | Metal3 | 146.16  | 146.16  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_rsp_ready``  | -       | Metal3 | 144.06  | 144.06  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_rsp_status`` | 0 to 1  | Metal3 | 142.38  | 140.70  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_rsp_thread`` | 0 to 5  | Metal3 | 138.60  | 129.78  |
   +---------------------+---------+--------+---------+---------+
   | ``eng3_rsp_rdata``  | 0 to 63 | Metal3 | 128.10  | 13.86   |
   +---------------------+---------+--------+---------+---------+

.. end generated pins_west

2.2 South edge
--------------

.. generated pins_south

Table 3 lists the 736 pins of the south edge in order.

.. table:: Table 3. Pins of the south edge, west to east, x of each pin centre (um)

   +---------------------+---------+--------+--------+--------+
   | Signal              | Bits    | Layer  | First  | Last   |
   +=====================+=========+========+========+========+
   | ``eng4_req_valid``  | -       | Metal2 | 259.68 | 259.68 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_req_ready``  | -       | Metal2 | 260.64 | 260.64 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_req_op``     | 0 to 1  | Metal2 | 261.60 | 262.08 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_req_thread`` | 0 to 5  | Metal2 | 263.04 | 267.36 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_req_mask``   | 0 to 7  | Metal2 | 267.84 | 273.60 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_req_addr``   | 0 to 27 | Metal2 | 274.56 | 296.64 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_req_wdata``  | 0 to 63 | Metal2 | 297.60 | 349.44 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_rsp_valid``  | -       | Metal2 | 350.40 | 350.40 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_rsp_ready``  | -       | Metal2 | 351.36 | 351.36 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_rsp_status`` | 0 to 1  | Metal2 | 351.84 | 352.80 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_rsp_thread`` | 0 to 5  | Metal2 | 353.76 | 357.60 |
   +---------------------+---------+--------+--------+--------+
   | ``eng4_rsp_rdata``  | 0 to 63 | Metal2 | 358.56 | 410.40 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_req_valid``  | -       | Metal2 | 420.48 | 420.48 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_req_ready``  | -       | Metal2 | 421.44 | 421.44 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_req_op``     | 0 to 1  | Metal2 | 421.92 | 422.88 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_req_thread`` | 0 to 5  | Metal2 | 423.84 | 427.68 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_req_mask``   | 0 to 7  | Metal2 | 428.64 | 434.40 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_req_addr``   | 0 to 27 | Metal2 | 435.36 | 457.44 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_req_wdata``  | 0 to 63 | Metal2 | 458.40 | 510.24 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_rsp_valid``  | -       | Metal2 | 510.72 | 510.72 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_rsp_ready``  | -       | Metal2 | 511.68 | 511.68 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_rsp_status`` | 0 to 1  | Metal2 | 512.64 | 513.60 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_rsp_thread`` | 0 to 5  | Metal2 | 514.08 | 518.40 |
   +---------------------+---------+--------+--------+--------+
   | ``eng5_rsp_rdata``  | 0 to 63 | Metal2 | 519.36 | 571.20 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_req_valid``  | -       | Metal2 | 580.80 | 580.80 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_req_ready``  | -       | Metal2 | 581.76 | 581.76 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_req_op``     | 0 to 1  | Metal2 | 582.72 | 583.68 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_req_thread`` | 0 to 5  | Metal2 | 584.16 | 588.48 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_req_mask``   | 0 to 7  | Metal2 | 589.44 | 595.20 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_req_addr``   | 0 to 27 | Metal2 | 595.68 | 618.24 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_req_wdata``  | 0 to 63 | Metal2 | 618.72 | 670.56 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_rsp_valid``  | -       | Metal2 | 671.52 | 671.52 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_rsp_ready``  | -       | Metal2 | 672.48 | 672.48 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_rsp_status`` | 0 to 1  | Metal2 | 672.96 | 673.92 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_rsp_thread`` | 0 to 5  | Metal2 | 674.88 | 678.72 |
   +---------------------+---------+--------+--------+--------+
   | ``eng6_rsp_rdata``  | 0 to 63 | Metal2 | 679.68 | 731.52 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_req_valid``  | -       | Metal2 | 741.60 | 741.60 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_req_ready``  | -       | Metal2 | 742.56 | 742.56 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_req_op``     | 0 to 1  | Metal2 | 743.04 | 744.00 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_req_thread`` | 0 to 5  | Metal2 | 744.96 | 748.80 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_req_mask``   | 0 to 7  | Metal2 | 749.76 | 755.52 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_req_addr``   | 0 to 27 | Metal2 | 756.48 | 778.56 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_req_wdata``  | 0 to 63 | Metal2 | 779.52 | 831.36 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_rsp_valid``  | -       | Metal2 | 832.32 | 832.32 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_rsp_ready``  | -       | Metal2 | 832.80 | 832.80 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_rsp_status`` | 0 to 1  | Metal2 | 833.76 | 834.72 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_rsp_thread`` | 0 to 5  | Metal2 | 835.20 | 839.52 |
   +---------------------+---------+--------+--------+--------+
   | ``eng7_rsp_rdata``  | 0 to 63 | Metal2 | 840.48 | 892.32 |
   +---------------------+---------+--------+--------+--------+

.. end generated pins_south

2.3 North edge
--------------

.. generated pins_north

Table 4 lists the 121 pins of the north edge in order.

.. table:: Table 4. Pins of the north edge, west to east, x of each pin centre (um)

   +----------------+---------+----------------+-------+-------+
   | Signal         | Bits    | Layer          | First | Last  |
   +================+=========+================+=======+=======+
   | ``tck``        | -       | Metal2         | 5.28  | 5.28  |
   +----------------+---------+----------------+-------+-------+
   | ``tms``        | -       | Metal4         | 5.76  | 5.76  |
   +----------------+---------+----------------+-------+-------+
   | ``tdi``        | -       | Metal2         | 6.24  | 6.24  |
   +----------------+---------+----------------+-------+-------+
   | ``tdo``        | -       | Metal4         | 6.72  | 6.72  |
   +----------------+---------+----------------+-------+-------+
   | ``trst_n``     | -       | Metal2         | 7.20  | 7.20  |
   +----------------+---------+----------------+-------+-------+
   | ``test_mode``  | -       | Metal4         | 7.68  | 7.68  |
   +----------------+---------+----------------+-------+-------+
   | ``scan_en``    | -       | Metal2         | 8.16  | 8.16  |
   +----------------+---------+----------------+-------+-------+
   | ``scan_in``    | 0 to 11 | Metal4, Metal2 | 8.64  | 13.92 |
   +----------------+---------+----------------+-------+-------+
   | ``scan_out``   | 0 to 11 | Metal4, Metal2 | 14.40 | 19.68 |
   +----------------+---------+----------------+-------+-------+
   | ``clk_core``   | -       | Metal4         | 20.16 | 20.16 |
   +----------------+---------+----------------+-------+-------+
   | ``rst_core_n`` | -       | Metal2         | 20.64 | 20.64 |
   +----------------+---------+----------------+-------+-------+
   | ``hclk``       | -       | Metal4         | 21.12 | 21.12 |
   +----------------+---------+----------------+-------+-------+
   | ``hresetn``    | -       | Metal2         | 21.60 | 21.60 |
   +----------------+---------+----------------+-------+-------+
   | ``hsel``       | -       | Metal4         | 22.08 | 22.08 |
   +----------------+---------+----------------+-------+-------+
   | ``htrans``     | 0 to 1  | Metal2, Metal4 | 22.56 | 23.04 |
   +----------------+---------+----------------+-------+-------+
   | ``hwrite``     | -       | Metal2         | 23.52 | 23.52 |
   +----------------+---------+----------------+-------+-------+
   | ``hsize``      | 0 to 2  | Metal4, Metal2 | 24.00 | 24.96 |
   +----------------+---------+----------------+-------+-------+
   | ``hready``     | -       | Metal2         | 25.44 | 25.44 |
   +----------------+---------+----------------+-------+-------+
   | ``haddr``      | 0 to 11 | Metal4, Metal2 | 25.92 | 31.20 |
   +----------------+---------+----------------+-------+-------+
   | ``hwdata``     | 0 to 31 | Metal4, Metal2 | 31.68 | 46.56 |
   +----------------+---------+----------------+-------+-------+
   | ``hrdata``     | 0 to 31 | Metal4, Metal2 | 47.04 | 61.92 |
   +----------------+---------+----------------+-------+-------+
   | ``hreadyout``  | -       | Metal4         | 62.40 | 62.40 |
   +----------------+---------+----------------+-------+-------+
   | ``hresp``      | -       | Metal2         | 62.88 | 62.88 |
   +----------------+---------+----------------+-------+-------+

.. end generated pins_north

========
3. Power
========

3.1 Taps
--------

Each rail enters at six taps on TopMetal2, three on the west edge and three
beside the south edge. The taps join the top level's TopMetal2 grid, which
lies over the banks and joins their TopMetal1 straps (specification,
section 9.4). The chip's grid joins the taps on TopMetal2 and must keep the
PDK's TopMetal2 spacing rule (TM2.bR) to the block's straps where its own
lines run beside them.

.. generated taps

Table 5 lists the supply taps.

.. table:: Table 5. Supply taps (um)

   +------+-------+-----------+------------------+------------------+------------------+
   | Rail | Edge  | Layer     | Lower left       | Upper right      | Centre           |
   +======+=======+===========+==================+==================+==================+
   | VDD  | west  | TopMetal2 | (0.00, 358.78)   | (10.00, 368.78)  | (5.00, 363.78)   |
   +------+-------+-----------+------------------+------------------+------------------+
   | VDD  | west  | TopMetal2 | (0.00, 1158.78)  | (10.00, 1168.78) | (5.00, 1163.78)  |
   +------+-------+-----------+------------------+------------------+------------------+
   | VDD  | west  | TopMetal2 | (0.00, 1918.78)  | (10.00, 1928.78) | (5.00, 1923.78)  |
   +------+-------+-----------+------------------+------------------+------------------+
   | VDD  | south | TopMetal2 | (701.00, 38.78)  | (711.00, 48.78)  | (706.00, 43.78)  |
   +------+-------+-----------+------------------+------------------+------------------+
   | VDD  | south | TopMetal2 | (2112.00, 38.78) | (2122.00, 48.78) | (2117.00, 43.78) |
   +------+-------+-----------+------------------+------------------+------------------+
   | VDD  | south | TopMetal2 | (3522.00, 38.78) | (3532.00, 48.78) | (3527.00, 43.78) |
   +------+-------+-----------+------------------+------------------+------------------+
   | VSS  | west  | TopMetal2 | (0.00, 378.78)   | (10.00, 388.78)  | (5.00, 383.78)   |
   +------+-------+-----------+------------------+------------------+------------------+
   | VSS  | west  | TopMetal2 | (0.00, 1138.78)  | (10.00, 1148.78) | (5.00, 1143.78)  |
   +------+-------+-----------+------------------+------------------+------------------+
   | VSS  | west  | TopMetal2 | (0.00, 1898.78)  | (10.00, 1908.78) | (5.00, 1903.78)  |
   +------+-------+-----------+------------------+------------------+------------------+
   | VSS  | south | TopMetal2 | (701.00, 18.78)  | (711.00, 28.78)  | (706.00, 23.78)  |
   +------+-------+-----------+------------------+------------------+------------------+
   | VSS  | south | TopMetal2 | (2112.00, 18.78) | (2122.00, 28.78) | (2117.00, 23.78) |
   +------+-------+-----------+------------------+------------------+------------------+
   | VSS  | south | TopMetal2 | (3522.00, 18.78) | (3532.00, 28.78) | (3527.00, 23.78) |
   +------+-------+-----------+------------------+------------------+------------------+

.. end generated taps

3.2 IR drop share
-----------------

The specification limits the static IR drop to 2% per rail at 1.25 times
full-load power, which is 1.6% at full-load power ("Vestryn-DC Data Cache:
Specification", section 10.5). It shares that limit between the block's two
levels, 1.0% for the top level from the taps to the banks and 0.6% for the
bank, and measures both from the taps. No share is left for the chip's grid.
The drop of the chip's grid up to the taps therefore comes on top of the
block's and must be budgeted by the chip. Only the margin that the routed
block leaves below its 1.6% could be given to the chip, and that is a decision
of the block's specification, not of these notes.

Table 6 gives the figures that the chip's grid is sized from, for release
1.1 (run release_4) and for release 1.0 (run release_2).

.. table:: Table 6. Power and static IR drop at full load

   ======================================  ================  ==================
   Figure                                  Value             Run
   ======================================  ================  ==================
   Full-load power, cells and SRAMs        136.3 mW          release_4
   Drop, top level, VDD and VSS            0.726%, 0.756%    release_4
   Drop, bank, VDD and VSS                 0.081%, 0.144%    release_4
   Drop of both levels, worst rail         0.900% (VSS)      release_4
   Full-load power, release 1.0            136.1 mW          release_2
   Drop of both levels, release 1.0        0.897% (VSS)      release_2
   ======================================  ================  ==================

The block's power was taken on the routed layout with the testbench's own
activity for each workload: full load (all eight ports offering hits), a
quarter of that load, and idle with the clocks running. Table 6a gives it
at the typical corner, and full load at the slow corner too, with cells,
SRAMs and the clock tree apart, for release 1.1. A bank row is the mean of
the four banks. The shares of idle and quarter-load power are the
specification's limits. Release 1.0's figures differ by at most 0.25 mW a
row (run release_2).

.. table:: Table 6a. Power per workload, level and part

   ============  =======  ===============  ========  ========  =============  ========  ======  ===========  =============
   Workload      Corner   Level            Cells mW  SRAMs mW  Clock tree mW  Total mW  Share   Limit        Run
   ============  =======  ===============  ========  ========  =============  ========  ======  ===========  =============
   full_load     typical  top level        27.094    0.000     6.472          33.565                         release_4
   full_load     typical  bank, mean of 4  5.650     16.894    3.146          25.690                         release_4
   full_load     typical  block            49.695    67.578    19.054         136.327   100.0%               release_4
   quarter_load  typical  top level        10.214    0.000     4.425          14.638                         release_4
   quarter_load  typical  bank, mean of 4  2.384     4.201     2.019          8.604                          release_4
   quarter_load  typical  block            19.750    16.805    12.499         49.054    36.0%   at most 40%  release_4
   idle          typical  top level        2.357     0.000     3.837          6.194                          release_4
   idle          typical  bank, mean of 4  0.011     0.001     0.099          0.111                          release_4
   idle          typical  block            2.402     0.004     4.231          6.638     4.9%    at most 15%  release_4
   full_load     slow     top level        22.274    0.000     5.114          27.389                         release_4
   full_load     slow     bank, mean of 4  4.693     14.021    2.478          21.192                         release_4
   full_load     slow     block            41.044    56.084    15.027         112.156                        release_4
   ============  =======  ===============  ========  ========  =============  ========  ======  ===========  =============

=========
4. Clocks
=========

The three clocks are asynchronous to each other and enter on the north edge
(Table 4). Their frequencies and the domains that they drive are given in the
specification, section 6.1. The top level's tree is built to reach each
bank's clock pin earlier by the bank's own insertion delay, so that the
registers of both levels are clocked together. On the routed layout each
bank's registers lie 0.06 to 0.16 ns before the top's mean, within the
window of 0.30 ns at every corner. The timing views carry the routed tree,
so a chip-level timing run on them sees the block's clock latency in every
arc.

Table 7 gives the insertion delay from each clock pin to the top level's
registers and the skew between them, per corner, as the project's clock-level
check reads them in the flat timing of the routed layout. The banks'
registers lie 0.14 to 0.15 ns earlier than the top's mean at the slow corner,
0.09 to 0.12 ns at the typical and 0.06 to 0.10 ns at the fast corner.

.. table:: Table 7. Clock insertion delay and skew (ns)

   ============  ======  ===================  ================  ==================
   Clock         Corner  Insertion, mean      Skew              Run
   ============  ======  ===================  ================  ==================
   ``clk_core``  slow    3.020                0.428             release_2
   ``clk_core``  typ     1.989                0.299             release_2
   ``clk_core``  fast    1.393                0.233             release_2
   ``hclk``      slow    1.193                0.045             release_2
   ``hclk``      typ     0.729                0.030             release_2
   ``hclk``      fast    0.474                0.028             release_2
   ``tck``       slow    0.686                0.008             release_2
   ``tck``       typ     0.434                0.007             release_2
   ``tck``       fast    0.288                0.009             release_2
   ============  ======  ===================  ================  ==================

================
5. Port budgets
================

The block's constraints give each port a delay outside the block at the slow
corner. Every input is driven by an ``sg13g2_buf_4`` and every output loaded
with 15 fF. A delay counts from the arrival of its clock at the block's
registers, taken at the register nearest the mean arrival, which the hand-off
constraints name as the ``-reference_pin`` of each port delay. The chip's side
of a path has that delay, and the block's side the rest of the period less the
setup uncertainty of 0.26 ns. Minimum delays are 0 on every port. Table 8
gives the maximum delays by mode.

.. table:: Table 8. Maximum delay outside the block (ns)

   ==================================  ============  ==========  ==========  ==========
   Ports                               Clock         ``func``    ``mbist``   ``shift``
   ==================================  ============  ==========  ==========  ==========
   engine ports, in and out            ``clk_core``  3.9         3.9         16.0
   memory interface, in and out        ``clk_core``  3.4         3.4         16.0
   AHB-Lite and ``hresetn``            ``hclk``      6.4         6.4         16.0
   ``tms``, ``tdi``, ``tdo``           ``tck``       16.0        16.0        16.0
   ``scan_in``, ``scan_out`` 0 to 10   ``clk_core``  3.429       3.429       16.0
   ``scan_in``, ``scan_out`` 11        ``hclk``      5.144       5.144       16.0
   ==================================  ============  ==========  ==========  ==========

The scan and JTAG budgets are 40% of their clock's period, and in ``shift``
every clock runs at 40 ns. ``rst_core_n`` and ``trst_n`` have no budget
outside the block. Their paths from the pin to every register that they reach
are bounded instead of being timed to a clock edge, ``rst_core_n`` to half a
core period (4.287 ns, 20.0 ns in ``shift``) and ``trst_n`` to 16.0 ns, and
have no hold check. The modes hold the test controls by case analysis as
Table 9 gives.

.. table:: Table 9. Test controls by mode

   ===========  ==============  =============  ==================================
   Mode         ``test_mode``   ``scan_en``    BIST select (``u_bist.bist_en``)
   ===========  ==============  =============  ==================================
   ``func``     0               0              0
   ``mbist``    0               0              1
   ``shift``    1               1              free
   ===========  ==============  =============  ==================================

=========
6. Resets
=========

The three resets are active low and asserted asynchronously. Table 10 gives
their minimum lengths, which the specification, section 6.3, derives, and how
each is released.

.. table:: Table 10. Resets

   ==============  ================================  ======================================================
   Reset           Minimum length                    Release
   ==============  ================================  ======================================================
   ``rst_core_n``  7 ``clk_core`` cycles (60.0 ns)   at any time, through the block's two-flop synchronizer
   ``hresetn``     8 ``hclk`` cycles (102.9 ns)      in step with ``hclk``, timed as an AHB-Lite input
   ``trst_n``      2 ``tck`` cycles (80 ns)          with ``tms`` held high
   ==============  ================================  ======================================================

The engines and the memory controller are reset with ``rst_core_n``. The
resets may be asserted and released in any order. What each one clears when
the others keep running is given in the interface specification, section 6.

=======
7. Test
=======

7.1 Scan
--------

Every flop outside the TAP is a scan flop, on one of twelve chains of one
clock domain each. Chains 0 to 7 belong to the banks, bank b having chains 2b
and 2b+1, chains 8 to 10 hold the top level's ``clk_core`` flops and chain 11
its ``hclk`` flops (specification, section 7.1). ``scan_in`` and ``scan_out``
bit n belong to chain n.

``scan_en`` selects the shift path of every scan flop and opens every clock
gate through its test enable. ``test_mode`` is a static strap. It is 1 for
the whole scan test and bypasses the core reset synchronizer, so that
``rst_core_n`` drives the core flops directly, and it is 0 in operation and
memory BIST.

Table 11 gives the length of each chain in the routed netlist.

.. table:: Table 11. Scan chain lengths

   ============  ============  ==============  ==================
   Chains        Clock         Flops           Run
   ============  ============  ==============  ==================
   0 to 7        ``clk_core``  1,425 or 1,426  release_2
   8 to 10       ``clk_core``  2,727 or 2,728  release_2
   11            ``hclk``      54              release_2
   ============  ============  ==============  ==================

7.2 Test access port
--------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register and provides IDCODE, BYPASS and an MBIST data register that starts
the memory BIST and reads its result. The block has no boundary-scan register.
After reset the IDCODE register holds the value of the interface
specification, section 5.1 (Table 12). Its manufacturer field is
not an assigned JEDEC code, and the chip's own code is to be set at
integration. The instruction codes and the MBIST register are given in the
interface specification, section 5. The TAP's flops are on no scan chain, so
the TAP stays usable while scan runs.

==========
8. Engines
==========

Each engine port is a valid/ready link, and every request taken gets one
response on its port. The cache relies on the engines to keep the rules of the
interface specification, section 2.4. A thread has at most one request
outstanding. A thread whose load or store is answered RETRY sends that request
again, unchanged, as its next request and within a bounded time. Release 1.0
asks this for stores only, and later releases for loads too, because their
bounds on refusals hold only for a thread that sends its request again. An
engine port must not make ``rsp_ready`` depend on ``req_ready`` or
``req_valid``, it must take each response within a bounded time, and the
engines are reset with ``rst_core_n``.

Releases 1.1, 2.0 and 2.1 answer RETRY with nothing changed in two cases
where release 1.0 allocates the line or invalidates it:

* a load or store miss that would allocate in a set that the bank's miss
  record keeps for another thread, at most 63 times for one record
* a flush of a line reserved for another thread, while the line's count is
  below 63

Neither changes data, and both count as retries in the bank's counters. In
releases 1.1 to 2.1 the first other thread whose miss in the record's set is
held or refused, while the record names no successor, is named its successor
and takes the record over when the recorded thread releases it. In release
2.1 the count of a reserved line also rises at loads and other threads'
stores that hit it and at misses refused in its set while it is the set's
LRU way, and the reservation ends at its 64th raise. An owner's resent store
is then sure to hit only within the 63 cycles that begin with the first
raise. An engine built to release 1.0 may drop a refused load. If its thread
holds the record, or was named its successor by that load and takes the
record over at the hand-over, the record stays with the thread until its
next probe in the bank or until the record lapses, and no miss in another
set of that bank is recorded in the meantime. The interface specification,
sections 2.2, 2.4 and 7, gives the outcome of every case in every release.

==============
9. Registers
==============

The AHB-Lite register slave runs on ``hclk`` and decodes ``haddr[11:0]``.
Its register map, its wait states for registers of the core domain and its
responses during and just after a core reset are given in the interface
specification, sections 4 and 6.3.
The ID register and the IDCODE read revision 4 in
release 2.2, 3 in release 2.1, 2 in release 2.0 and 1 in releases 1.0 and
1.1. Releases 1.0
and 1.1 are told apart by the commit and the checksums in the manifest of
the hand-off views (section 10).

===================
10. Hand-off views
===================

``make handoff`` checks the memory pin order of the routed top against the
pin order document, and its outline and every pin shape against release
1.0's, and then writes the views of both levels into
``build/handoff`` (make variable ``HANDOFF``). The views are written from the
layouts that the build folders hold, and none of them is committed. Table 12
lists the files of one level, NAME being ``dcache`` or ``dcache_bank``.

.. table:: Table 12. Hand-off files of each level

   ============================  ==========  ===========================================================
   File                          Corner      Content
                                 or mode
   ============================  ==========  ===========================================================
   ``NAME/NAME.gds``                         layout; the top's GDS holds the banks' layout, SRAMs included
   ``NAME/NAME.lef``                         abstract with pins and blockages; the top's notch is free
   ``NAME/NAME_CORNER.lib``      each        timing view in ``func``, written without port drivers
   ``NAME/NAME.v``                           routed netlist; the top's instantiates ``dcache_bank``
   ``NAME/NAME_CORNER.spef``     each        parasitics of the level's own nets
   ``NAME/NAME_MODE.sdc``        each mode   constraints of ``func``, ``shift`` or ``mbist``
   ``NAME/NAME_spares.txt``                  spare map: group, instance, cell, place, orientation
   ``MANIFEST``                              commit, tree state and the sha256 of every file
   ============================  ==========  ===========================================================

The corners are ``slow`` (cells and SRAMs at 1.08 V, 125 C), ``typ`` (1.20 V,
25 C) and ``fast`` (cells at 1.32 V, -40 C, SRAMs at 1.32 V, -55 C). The
folder also holds these notes, the interface specification and the memory
pin order.

The hand-off of release 1.1 is ``make handoff-eco`` at its own commit
(``0ba0214``). Each level's spare map (section 11) is a file of the hand-off
too.

Releases 2.1 and 2.2 change metal and via layers alone, so their GDS differs
from release 2.0's on those masks only. The manifest names, for each level,
the GDS layers whose shapes differ from those of release 2.0's hand-off,
which must all be metal or via layers. The masks that changed are Metal1 to
Metal5 and Via1 to Via4, in the bank and in the top, in both releases (runs
metal_eco_1 and release_8). Every other mask of both levels is release 2.0's, and the
abstracts, pins and outline are unchanged.

The files are read as follows:

* Each timing view was written in a session with only its corner's libraries
  loaded, from the ``func`` constraints without their ``set_driving_cell``
  line, because a driving cell on the clock port would be counted into every
  arc. The views leave out the exceptions that name a ``-to`` point, which
  are the bounds and hold exclusions between the block's three clocks.
* Each level's three SPEF files are its one extraction with the kit's rules,
  the capacitance scaled by 1.12 at the slow, 1.00 at the typical and 0.88 at
  the fast corner, as sign-off scales it. The timing views were written from
  the same files.
* The constraints of each mode were written by the timing tool at the slow
  corner, with every object named as in the routed netlist. They stand without
  the block's own constraint scripts. The bank's ``func`` and ``mbist``
  constraints are the same, because the bank's BIST select is a port.
* For flat timing across the levels, the top's netlist and the bank's netlist
  are read together, the top's SPEF is read for the top, and the bank's SPEF
  is read once for each of ``u_bank0`` to ``u_bank3`` with its instance path.
* The manifest's first lines give the commit (``git rev-parse HEAD``) and
  whether the working tree held changes when the views were written, then one
  line a file with its level, kind, corner or mode, sha256 and source.

The abstracts' blockages are merged from the routed shapes of each layer, and
on a pin's own layer they cover the pin's shape, at the top level for every
pin and, for the memory pins, also the 0.30 um between the pin and the
notch's edge. The block's own top level was routed to the banks' pins through
such abstracts. A chip router that refuses a pin under a blockage of its macro
needs the pin shapes and their way to the edge cut out of the blockages first.

==========================
11. Spare cells and fixes
==========================

Release 2.0 carries spare cells at both levels for a later fix in metal alone
(specification, section 9.6). Release 2.1 is the first such fix, and
release 2.2 the second. Each
level's spare map lists every spare cell with its group, instance, cell, place
and orientation in the level's own frame, as the level's final database holds
it. The bank's map is ``build/dcache_bank/final/dcache_bank_spares.txt``
(``make -f flow/bank.mk spares``) and the top's
``build/dcache/dcache_spares.txt`` (``make -f flow/top.mk spares``). Each is
written only when every spare of its level passes the spare check, and both
are files of the hand-off, named in its manifest (``dcache/dcache_spares.txt``
and ``dcache_bank/dcache_bank_spares.txt``).

A fix uses the spares of the group nearest the logic that it changes. An
input of a spare is freed by cutting its wire from the group's tie on
Metal1 or Metal2 and is then wired to the new driver. A tie whose loads are
all freed stays in place with an open output. A spare flop that a fix uses
takes its clock from a nearby leaf net of the clock tree and its reset from
the reset net, both in metal. A spare flop is on no scan chain, so a fix that
must scan it re-stitches a chain in metal. Every spare, its ties and their
place stay as the map gives them, so the base layers are those of release
2.0.

A new revision number is a change of the same kind. For each bit that
changes, the stub from the bit's net to one cell of its pair in the
revision wrapper is cut and a stub to the other cell is drawn, on Metal1
and Metal2 with their vias, within the 15.36 um row that holds the eight
cells in the control box (specification, section 7.4). The bit's net to
the ID register and the TAP keeps its route.

Such a fix is built by a scripted stage on release 2.0's routed databases,
which the flow rebuilds from a checkout of the release's commit
(``f72fccb``) and checks against the final DEF and GDS checksums of run
release_6 before the stage starts. The fix is then checked as a change from
them. Its own sign-off configuration takes the released final DEF as the
``[frozen]`` start and keeps ``base_layers`` (the same cells in the same
places, fill included), ``pins``, ``pin_order``, ``outline`` and ``ports``,
so that the sign-off command fails on any change beyond the metal layers and
vias. The equivalence checks prove the fixed netlist against the RTL of the
fix, and the revision check holds the wired revision to the wrapper's value.

Release 2.1 was built in this way. Its RTL and bench stand in the sources
themselves, and make applies no patch at build time. In the bank, the raise
of the reservation count (specification, section 3.8) takes the
29 combinational spares of groups g1, g2, g3, g4 and g10 (specification,
section 9.6). Their inputs are freed from their ties on Metal1 and Metal2, the new
nets are routed on Metal1 to Metal5, and every other wire is kept. The
written-entry nets of bits 16 and 23 to 28 get the new logic as their
drivers, and their old drivers feed it. No spare flop and no spare clock
gate is used, so the scan chains and clock tree are release 2.0's. The top
moves the stub of revision bit 0 to its tie-high cell and takes the new
bank's timing views. The spare map of each level marks the spares that the
fix uses. The bank's change reroutes 26 nets and adds 29, the top's reroutes 2, and
every other net of both levels keeps its wire exactly (run metal_eco_1).

Release 2.2 was built in the same way on the same base, with release 2.1's
bank. Its top takes 15 spares of groups g16, g17, g22, g27 and g73
(specification, section 9.6): STATUS bit 0 from the ports' accept term, the
three clock gates of the register crossing shut in reset, and the TAP's view
of busy and done. Three of the spares are flops. They take their clock from
a new leaf of the ``tck`` tree, which a spare buffer drives from the level
above the TAP's full leaves, and their reset from a branch of the ``trst_n``
tree, and they stay out of the scan chains as the TAP's other flops do. The
revision stubs of bits 1 and 2 move to their other cells. The top's change
reroutes 27 nets and adds 15, and every other net keeps its wire exactly
(run metal_eco_2).
