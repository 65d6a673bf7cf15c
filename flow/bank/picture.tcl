# ============================================================================
# picture.tcl : layout picture of the bank
# ============================================================================

source flow/bank/setup.tcl

# The picture is drawn from the DEF, which every OpenROAD build reads.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set stage [environment PICTURE_STAGE 3_place]
read_def $build/$stage.def

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
# Without a window the picture needs its area given.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width [environment PICTURE_WIDTH 1600] [file normalize [environment PICTURE_FILE $build/dcache_bank.png]]
