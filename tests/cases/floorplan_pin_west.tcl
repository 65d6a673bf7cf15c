# ============================================================================
# floorplan_pin_west.tcl : wake pin moved to the west edge
# ============================================================================

set block [ord::get_db_block]
set bterm [$block findBTerm wake]
set layer [[ord::get_db_tech] findLayer Metal3]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 400000 800 400200
$bpin setPlacementStatus FIRM
