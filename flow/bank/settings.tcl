# ============================================================================
# settings.tcl : bank flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

set site_name       CoreSite
set tag_macro       RM_IHPSG13_2P_256x32_c2_bm_bist
set data_macro      RM_IHPSG13_1P_512x64_c2_bm_bist

# Scan twins, swapped in after the floorplan
set scan_twins {
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
}

# Cells that no repair step may add
set layout_dont_use {
    sg13g2_decap_*    sg13g2_fill_*     sg13g2_antennanp
    sg13g2_sighold    sg13g2_lgcp_1     sg13g2_dfrbp_2
    sg13g2_dlhq_*     sg13g2_dlhr_*     sg13g2_dlhrq_*
    sg13g2_dllr_*     sg13g2_dllrq_*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The width is the bank column of the top level, 3,438 sites of 0.48 um.
# The core's height follows from the utilisation of the placed cells and
# SRAMs, in whole rows. Placement adds port, repair and hold buffers to the
# synthesized cells, so their area is scaled by the growth that placement
# gave at the frozen RTL (279,833 um2 placed from 252,704 um2, run
# bank_route_3).
set bank_width_um   1650.24
set utilisation     0.52
set placed_growth   1.107
set track_x_pitch   0.48
set track_y_pitch   0.42
set signal_layers   {Metal1 Metal5}

# The core stands inside the outline by whole tracks, so the outer rails,
# their via stacks and the cells' rails end at least 0.95 um inside it.
# Rows count from the bank's origin, so the south margin is a whole row.
set core_margin_x_um     0.96
set core_margin_south_um 3.78
set core_margin_north_um 1.26

# No bank shape but a pin comes nearer the outline than the widest spacing
# of the technology's tables for Metal1 to Metal5 (wide lines on a long
# parallel run), because the top level's wires pass along the edge. Every
# routing layer is blocked for that depth, and on the pin layer the block
# opens over each pin by one wide-line spacing on each side.
set edge_clearance_um 0.60
set pin_opening_um    0.24

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The router works on gcells of 7.2 um (15 pitches of 0.48 um) from the
# die origin. A macro edge inside a gcell leaves it looking free to the
# router while part of its tracks are blocked, and the gap's corners are
# where the wires crowd, so the east tag SRAM's gap-side edge and the tag
# SRAMs' pin-side edges are put on gcell lines.
set gcell_um        7.2

# Cell strip between the pin edge and the tag SRAMs, and the keep-out
# around every SRAM. Rows inside a keep-out are cut. Every interface wire
# runs along the strip to the gap between the tag SRAMs. A strip of 60 um
# overflowed there at global route, and about twice that was still within
# a track of full. The tag SRAMs' pin edges go to the gcell line nearest
# this depth, which gave 113.23 um in the 869.4 um outline and 116.29 um
# in the 908.46 um one (run bank_outline_1). A 120.4 um strip left the
# gap's upper mouth a track short.
set pin_strip_um    113.2
set halo_um         10.0

# Channel between the east tag SRAM and the east edge. The memory, BIST and
# status pins lie east of the gap, and about 160 nets join them to the east
# half of the bank's middle. With the SRAM flush against the edge all of
# them turned into the gap beside its corner, which ran out of tracks there.
set east_channel_um 24.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins reach 1.5 um into the bank, so that a via onto a pin finds a
# Metal3 or Metal5 track past the edge's blocked depth.
set pin_layer       Metal4
set pin_size_um     {0.20 1.50}
set pin_margin_um   20.0

# West to east: the corner lies west of every bank and the memory
# controller east, so the crossbar ports come first and the memory side last.
set pin_groups {
    crossbar  {wr*_valid wr*_port* wr*_thread* wr*_op* wr*_tag* wr*_set* wr*_word wr*_mask* wr*_wdata* issue}
    response  {rsp_credit rsp_valid rsp_port* rsp_thread* rsp_status* rsp_rdata*}
    clock     {clk rst_n wake test_mode scan_en scan_in* scan_out*}
    bist      {bist_en bist_addr* bist_men bist_wen bist_ren bist_pattern bist_compare bist_clear bist_fail*}
    status    {drain drained ready evt_*}
    memory    {miss_valid miss_line* miss_credit wb_start wb_line* wb_valid wb_data* wb_last wb_credit
               fill_valid fill_line* fill_data* fill_last fill_ready}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal1 straps repeat every 25.2 um, VDD and VSS in turn. Each one's
# via stacks close Metal3 and Metal5 tracks at every rail, so the offset
# keeps the straps about 7 um from the tag SRAMs' gap-side edges, where the
# wires leaving the gap's lower mouth turn east and west.
set rail_width_um       0.44
set top_strap_width_um  2.20
set top_strap_pitch_um  50.40
set top_strap_offset_um 5.00
set sram_strap_width_um 1.60
set sram_strap_pitch_um 12.60
set sram_strap_offset_um 3.00

# Cuts across a TopMetal1 strap in each via from a rail up to it. Five
# cuts filled the strap's width and closed six Metal2 and Metal4 tracks at
# every rail that the strap feeds. Two carry a rail's current and leave
# three of those tracks free for the wires between the strip and the gap.
set rail_via_columns    2

# Supply via stacks that come closer than this to a signal pin are removed
set pin_via_clearance_um 0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The logic gathers under the gap between the tag SRAMs, where every
# interface wire fans out. At 0.62 the route after hold repair overflowed
# by a track below the gap's lower mouth. Densities from 0.50 to 0.58
# routed clean, and 0.50 left the smallest setup miss (run bank_outline_1).
set place_density   0.50

# Highest cell density between the tag SRAMs, in percent. At 50 the global
# route still overflowed there.
set gap_density_pct 35

# The same below the gap's lower mouth, over this depth. With the spare
# groups in, 45 left the tag write data 0.027 ns short at sign-off's
# extraction, and a group fewer among the tag pipeline overflowed by 5
# tracks beside the mouth (run spares_1).
set mouth_depth_um    43.2
set mouth_density_pct 40

set scan_chains     2
set scan_band_rows  4

# Spare groups for metal-only fixes, about 2% of the placed cells. The tag
# pipeline with its hit and state decision, the bank's tightest loop, gets
# groups of its own beside the grid, since a fix is likeliest there.
set spare_prefix    spare_g
set spare_groups    22
set spare_hot_spots {
    {^u_tag_pipe\.}  6
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The library's fanout limit of 8 binds clock nets too, so no leaf cluster
# may be larger. Clock pins may see at most 150 ps at the typical corner.
# An aim of 0.25 ns at the slow corner gave 153 ps there, so it is 0.23.
set cts_cluster_size    8
set cts_max_skew_ns     0.15
set cts_max_slew_ns     0.23

# Hold into the SRAM inputs is checked against the macros' own hold times,
# which leave no room for the difference between the flow's estimate and
# sign-off's extraction.
set hold_margin_ns      0.10

# The global route stage repairs hold before its last full route, and
# detailed routing then took up to 0.1 ns more off the SRAM data inputs at
# the fast corner. That stage gives the SRAMs' clock pins a hold
# uncertainty of the constraints' 0.05 ns plus 0.10 ns. A margin of 0.2 ns
# on every endpoint put some 2,100 hold buffers mostly on the scan links
# below the gap, and the route overflowed again there.
set sram_route_hold_uncertainty_ns 0.15

# Setup slack kept in hand for the wires that routing adds
set setup_margin_ns     0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back on each layer. Every wire between the pins and the
# bank's middle crosses the gap between the tag SRAMs. With 0.65 on Metal2
# and 0.5 on Metal3 that gap overflowed by thousands of tracks, and it is
# still within a few tracks of full at the values below.
set layer_adjustments {
    Metal2  0.10
    Metal3  0.15
    Metal4  0.10
    Metal5  0.15
}

set antenna_diode       sg13g2_antennanp
set antenna_margin_pct  10

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# Plain fill only. The decap cells break Metal1 spacing (M1.b) in the kit's
# deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
