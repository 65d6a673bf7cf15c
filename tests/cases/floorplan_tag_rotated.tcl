# ============================================================================
# floorplan_tag_rotated.tcl : tag SRAM of way 0 turned upside down
# ============================================================================

# Its pins then face the pin strip instead of the bank's interior.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_tag0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}
