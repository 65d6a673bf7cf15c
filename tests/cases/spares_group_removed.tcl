# ============================================================================
# spares_group_removed.tcl : one spare group swept as dead logic
# ============================================================================

# dont_touch on the cells and tie nets would refuse the removal (ODB-0368,
# ODB-0372), so it is cleared first.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[string match spare_g3_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_g3_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
