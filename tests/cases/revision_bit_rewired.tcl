# ============================================================================
# revision_bit_rewired.tcl : bit 0 moved to its tie-high cell
# ============================================================================

# The metal change of a new revision, made on the database: the loads of
# bit 0 leave the tie-low cell's net for the tie-high cell's, so the wired
# value no longer equals the RTL's.
set low  [[$block findInst {u_revision.g_bit\[0\].u_low}] findITerm L_LO]
set high [[$block findInst {u_revision.g_bit\[0\].u_high}] findITerm L_HI]
set high_net [$high getNet]
if {$high_net eq "NULL"} {
    set high_net [odb::dbNet_create $block revision_case_bit0]
    $high connect $high_net
}
# The revision nets are dont_touch, which a metal change lifts first.
[$low getNet] setDoNotTouch 0
$high_net setDoNotTouch 0
foreach iterm [[$low getNet] getITerms] {
    if {$iterm ne $low} {
        $iterm disconnect
        $iterm connect $high_net
    }
}
