# ============================================================================
# scan_top_link_cut.tcl : one top scan chain link left open
# ============================================================================

# Usage: tclsh scan_top_link_cut.tcl GOOD.v BAD.v
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# First AHB register in the top netlist, on the hclk chain
if {![regexp -indices {sg13g2_sdfrbpq_\d+\s+(\\u_ahb\.\S+)\s+\(} $text -> name]} {
    error "no AHB scan flop in $good"
}
set start [lindex $name 0]
set end   [string first ";" $text $start]
set cell  [string range $text $start $end]
if {![regexp -indices {\.SCD\([^)]*\)} $cell pin]} {
    error "no SCD pin on [string range $text {*}$name]"
}

# The scan data pin loses its net.
set from [expr {$start + [lindex $pin 0]}]
set to   [expr {$start + [lindex $pin 1]}]
puts "[string range $text {*}$name]: [string range $text $from $to] left open"
set text [string replace $text $from $to ".SCD()"]

set file [open $bad w]
puts -nonewline $file $text
close $file
