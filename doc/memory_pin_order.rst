==========================
Memory interface pin order
==========================

1. Placement
============

The memory controller sits in the notch at the north-east corner of the
``dcache`` block. The block's memory pins lie on the notch's two inner edges,
next to the miss queue, the writeback queue and the fill distribution at the
east end of the central band. Every position is measured from the notch's
inner corner, the one reflex corner of the L-shaped die, so the order and the
spacing hold whatever the final bank height. Pin shapes are 0.72 by 0.20 um
and lie inside the die, 0.30 um from the notch's edge. The block's router
takes the notch for an obstruction, and a pin that touched its edge counted as
a short with it. The memory controller's wires reach the pins across that
0.30 um, where the block's abstract holds no blockage.

2. Edges
========

The pins form one row on each inner edge of the notch, as the following table
lists. Offsets run away from the inner corner, northward on the west edge and
eastward on the south edge.

+------------------------+--------+-------------------+------------+------+
| Edge of the notch      | Layer  | First offset (um) | Pitch (um) | Pins |
+========================+========+===================+============+======+
| West, facing bank 1    | Metal3 | 10.08             | 2.10       | 26   |
+------------------------+--------+-------------------+------------+------+
| South, facing the band | Metal2 | 10.08             | 3.84       | 182  |
+------------------------+--------+-------------------+------------+------+

3. Order
========

Pin number ``i`` of an edge lies at the first offset plus ``i`` times the
pitch. Buses run from bit 0 upward. The read request channel is on the west
edge, and the writeback and fill channels share the south edge, as given in
the next table.

+-------+-------------------------+------------+------------------+
| Edge  | Signal                  | Pin number | Offset (um)      |
+=======+=========================+============+==================+
| West  | ``mem_req_valid``       | 0          | 10.08            |
+-------+-------------------------+------------+------------------+
| West  | ``mem_req_ready``       | 1          | 12.18            |
+-------+-------------------------+------------+------------------+
| West  | ``mem_req_addr[23:0]``  | 2 to 25    | 14.28 to 62.58   |
+-------+-------------------------+------------+------------------+
| South | ``mem_wb_valid``        | 0          | 10.08            |
+-------+-------------------------+------------+------------------+
| South | ``mem_wb_ready``        | 1          | 13.92            |
+-------+-------------------------+------------+------------------+
| South | ``mem_wb_last``         | 2          | 17.76            |
+-------+-------------------------+------------+------------------+
| South | ``mem_wb_addr[23:0]``   | 3 to 26    | 21.60 to 109.92  |
+-------+-------------------------+------------+------------------+
| South | ``mem_wb_data[63:0]``   | 27 to 90   | 113.76 to 355.68 |
+-------+-------------------------+------------+------------------+
| South | ``mem_fill_valid``      | 91         | 359.52           |
+-------+-------------------------+------------+------------------+
| South | ``mem_fill_ready``      | 92         | 363.36           |
+-------+-------------------------+------------+------------------+
| South | ``mem_fill_last``       | 93         | 367.20           |
+-------+-------------------------+------------+------------------+
| South | ``mem_fill_addr[23:0]`` | 94 to 117  | 371.04 to 459.36 |
+-------+-------------------------+------------+------------------+
| South | ``mem_fill_data[63:0]`` | 118 to 181 | 463.20 to 705.12 |
+-------+-------------------------+------------+------------------+

4. Notch position
=================

The notch's inner corner lies at x = 3,430.08 um and y = 1,383.48 um, in a
die of 4,233.12 by 2,298.24 um, as in the routed top of release 1.0 (run
top_signoff_2). From release 2.0 on the floorplan holds the die and the
notch at these figures whatever the bank's height, and the band between
the bank rows takes the height that is left.
The pins stage of the flow also writes the position of every pin of the block
to ``pin_order.txt`` in the top level's build folder, and
``checks/pin_order.tcl`` holds the routed top's pins to this document.
