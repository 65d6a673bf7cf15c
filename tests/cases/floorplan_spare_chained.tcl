# ============================================================================
# floorplan_spare_chained.tcl : a spare flop spliced into a chain
# ============================================================================

# The spare takes the scan data of a chained flop and drives that flop's
# scan input in turn.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data ne "NULL" && ![string match spare_* [$inst getName]] && [$data getNet] ne "NULL"} {
        set first $data
        break
    }
}
set spare [$block findInst spare_g0_flop0]
set link  [odb::dbNet_create $block spare_case_link]
set data  [$spare findITerm SCD]
$data disconnect
$data connect [$first getNet]
[$spare findITerm Q] connect $link
$first disconnect
$first connect $link
