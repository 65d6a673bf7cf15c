# ============================================================================
# scan_link_cut.tcl : one scan chain link left open
# ============================================================================

# Usage: tclsh scan_link_cut.tcl GOOD.v BAD.v INSTANCE
lassign $argv good bad instance

set file [open $good]
set text [read $file]
close $file

# First scan flop of the instance in the netlist
if {![regexp -indices "sg13g2_sdfrbpq_\\d+\\s+(\\\\$instance\\.\\S+)\\s+\\(" $text -> name]} {
    error "no scan flop of $instance in $good"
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
