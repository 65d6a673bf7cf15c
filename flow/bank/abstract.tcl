# ============================================================================
# abstract.tcl : abstract view of the bank
# ============================================================================

source flow/bank/setup.tcl
set stage  [environment ABSTRACT_STAGE 3_place]
set folder [environment ABSTRACT_FOLDER $build]
file mkdir $folder
open_stage $stage

# Every used layer is blocked whole over the bank, so the top level routes
# to the pins on the north edge and joins the supply straps from above.
write_abstract_lef -bloat_occupied_layers $folder/dcache_bank.lef
