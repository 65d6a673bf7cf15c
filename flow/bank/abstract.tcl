# ============================================================================
# abstract.tcl : abstract view of the placed bank
# ============================================================================

source flow/bank/setup.tcl
open_stage 3_place

# Every used layer is blocked whole over the bank, so the top level routes
# to the pins on the north edge and joins the supply straps from above.
write_abstract_lef -bloat_occupied_layers $build/dcache_bank.lef
