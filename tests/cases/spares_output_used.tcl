# ============================================================================
# spares_output_used.tcl : a spare inverter's output on a logic input
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_a22oi_1" && ![string match spare_* [$inst getName]]} {
        set load [$inst findITerm A1]
        break
    }
}
# dont_touch would refuse the connection (ODB-0369), so it is cleared first.
set spare [$block findInst spare_g1_inv0]
$spare setDoNotTouch 0
set net [odb::dbNet_create $block spare_case_net]
[$spare findITerm Y] connect $net
$load disconnect
$load connect $net
