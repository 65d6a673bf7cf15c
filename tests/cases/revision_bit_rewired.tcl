# ============================================================================
# revision_bit_rewired.tcl : one revision bit wired to its other tie
# ============================================================================

# A metal change of the revision field made on the database alone, so
# that the wired value no longer equals the RTL's.
# Bit 2 is 1 in release 2.2, so its loads move from the tie-high cell's
# net to the tie-low cell's.
set high [[$block findInst {u_revision.g_bit\[2\].u_high}] findITerm L_HI]
set low  [[$block findInst {u_revision.g_bit\[2\].u_low}] findITerm L_LO]
set low_net [$low getNet]
if {$low_net eq "NULL"} {
    set low_net [odb::dbNet_create $block revision_case_bit2]
    $low connect $low_net
}
[$high getNet] setDoNotTouch 0
$low_net setDoNotTouch 0
foreach iterm [[$high getNet] getITerms] {
    if {$iterm ne $high} {
        $iterm disconnect
        $iterm connect $low_net
    }
}
