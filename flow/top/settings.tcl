# ============================================================================
# settings.tcl : cells and routing layers shared by the top's stages
# ============================================================================

# Cells that no repair step may add
set layout_dont_use {
  sg13g2_decap_*  sg13g2_fill_*   sg13g2_antennanp  sg13g2_sighold
  sg13g2_lgcp_1   sg13g2_dfrbp_2  sg13g2_sdfbbp_*
  sg13g2_dlhq_*   sg13g2_dlhr_*   sg13g2_dlhrq_*    sg13g2_dllr_*   sg13g2_dllrq_*
}

# Lowest and highest signal and clock layer
set signal_layers {Metal2 Metal5}

# Share of each layer kept back for the detailed router. Metal2 carries
# the standard cells' pin access and keeps 5%; a tenth left it three tracks
# short beside bank 2's north-west corner, where the crossbar's wires turn
# into the band. The layers above reach no standard-cell pin, so their
# tracks are not held back: the top's wires use about a third of them, but
# gather above the crossbar's box, where 30% kept back left a few thousand
# tracks short, and 5% still some 60, though no gcell edge was over its
# real track count.
set router_reserve {
  Metal2  0.05
  Metal3  0.0
  Metal4  0.0
  Metal5  0.0
}

proc set_router_reserve {} {
  foreach {layer adjustment} $::router_reserve {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
