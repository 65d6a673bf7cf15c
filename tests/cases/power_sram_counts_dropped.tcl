# ============================================================================
# power_sram_counts_dropped.tcl : bank 3 SRAM accesses missing from a run
# ============================================================================

# Usage: tclsh power_sram_counts_dropped.tcl GOOD.log BAD.log
lassign $argv good bad

set file [open $good]
set lines [split [read $file] \n]
close $file

# The access counts of bank 3's SRAMs are left out, as if the activity had
# not reached their pins.
set kept {}
set dropped 0
foreach line $lines {
    if {[string match "POWER SRAM *.u_bank3.*" $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {$dropped == 0} {
    error "$good has no access counts of bank 3"
}

set file [open $bad w]
puts -nonewline $file [join $kept \n]
close $file
puts "$dropped count lines dropped"
