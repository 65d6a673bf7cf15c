# ============================================================================
# spares_flop_clocked.tcl : a spare flop's clock pin on a clock net
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        break
    }
}
# The tie net is dont_touch, which would refuse the edit (ODB-0372).
set pin [[$block findInst spare_g5_flop0] findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $clock
