# ============================================================================
# floorplan_chain_broken.tcl : one scan flop taken off its chain
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm SCD]
    if {$data ne "NULL"} {
        $data disconnect
        break
    }
}
