# ============================================================================
# floorplan_cells_removed.tcl : every fourth standard cell taken out
# ============================================================================

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [incr count] % 4} continue
    odb::dbInst_destroy $inst
}
