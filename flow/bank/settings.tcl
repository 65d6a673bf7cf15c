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
# The height follows from the utilisation, in whole rows.
set core_width_um   1650.24
set utilisation     0.52
set track_x_pitch   0.48
set track_y_pitch   0.42
set signal_layers   {Metal1 Metal5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Cell strip between the pin edge and the tag SRAMs, and the keep-out
# around every SRAM. Rows inside a keep-out are cut.
set pin_strip_um    60.0
set halo_um         10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer       Metal4
set pin_size_um     {0.20 0.80}
set pin_margin_um   20.0

# West to east: the corner lies west of every bank and the memory
# controller east, so the crossbar ports come first and the memory side last.
set pin_groups {
    crossbar  {wr*_valid wr*_port* wr*_thread* wr*_op* wr*_tag* wr*_set* wr*_word wr*_mask* wr*_wdata* issue}
    response  {rsp_ready rsp_valid rsp_port* rsp_thread* rsp_status* rsp_rdata*}
    clock     {clk rst_n wake test_mode scan_en scan_in* scan_out*}
    bist      {bist_en bist_addr* bist_men bist_wen bist_ren bist_pattern bist_compare bist_clear bist_fail*}
    status    {drain drained ready evt_*}
    memory    {miss_valid miss_line* miss_credit wb_start wb_line* wb_valid wb_data* wb_last wb_credit
               fill_valid fill_line* fill_data* fill_last fill_ready}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width_um       0.44
set top_strap_width_um  2.20
set top_strap_pitch_um  50.40
set top_strap_offset_um 12.60
set sram_strap_width_um 1.60
set sram_strap_pitch_um 12.60
set sram_strap_offset_um 3.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.62
set scan_chains     2
set scan_band_rows  4
