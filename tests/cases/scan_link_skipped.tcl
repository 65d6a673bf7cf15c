# ============================================================================
# scan_link_skipped.tcl : one scan flop bypassed by its chain
# ============================================================================

# Usage: tclsh scan_link_skipped.tcl GOOD.v BAD.v INSTANCE
lassign $argv good bad instance

set file [open $good]
set text [read $file]
close $file

# Scan data and output nets of every scan flop
set pattern {sg13g2_sdfrbpq_\d+\s+(\\\S+\s|\S+)\s*\(([^;]*)\);}
set flops {}
foreach {match name pins} [regexp -all -inline $pattern $text] {
    if {[regexp {\.SCD\(([^)]*)\)} $pins -> data] && [regexp {\.Q\(([^)]*)\)} $pins -> output]} {
        lappend flops [list [string trim $name] $data $output]
    }
}

# The instance's first scan flop whose output feeds the next flop's scan
# data pin directly. That next flop then takes the skipped flop's scan data.
set skipped ""
foreach flop $flops {
    lassign $flop name data output
    if {[string match "\\\\$instance.*" $name]} {
        foreach other $flops {
            if {[lindex $other 1] eq $output} {
                set skipped $name
                set next [lindex $other 0]
                break
            }
        }
    }
    if {$skipped ne ""} break
}
if {$skipped eq ""} {
    error "no scan flop of $instance drives another scan flop directly"
}

set start [string first "$next " $text]
set end   [string first ";" $text $start]
set cell  [string range $text $start $end]
set cell  [string map [list ".SCD($output)" ".SCD($data)"] $cell]
set text  [string replace $text $start $end $cell]
puts "$next takes $data, so the chain skips $skipped"

set file [open $bad w]
puts -nonewline $file $text
close $file
