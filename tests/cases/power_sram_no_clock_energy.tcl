# ============================================================================
# power_sram_no_clock_energy.tcl : SRAM Liberty without clock access energy
# ============================================================================

# Usage: tclsh power_sram_no_clock_energy.tcl GOOD.lib BAD.lib
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# Text from the brace that opens at or after start to its closing brace
proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return $index
                }
            }
        }
    }
    error "unbalanced group in $good"
}

# Every internal_power group of every clock pin is taken out, as if the
# SRAM's view gave its accesses no energy.
set removed 0
set places [lreverse [regexp -all -indices -inline {\ypin\s*\(\s*"?\w*CLK"?\s*\)} $text]]
foreach place $places {
    set first [lindex $place 1]
    set last  [group_end $text $first]
    set body  [string range $text $first $last]
    while {[regexp -indices {internal_power\s*\(\s*\)} $body where]} {
        set end  [group_end $body [lindex $where 1]]
        set body [string replace $body [lindex $where 0] $end ""]
        incr removed
    }
    set text [string replace $text $first $last $body]
}
if {$removed == 0} {
    error "no clock pin of $good has internal power"
}

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "$removed internal power groups taken off the clock pins"
