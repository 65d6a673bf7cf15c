# ============================================================================
# scan_top_domain_mixed.tcl : one clk_core flop moved onto the hclk chain
# ============================================================================

# Usage: tclsh scan_top_domain_mixed.tcl GOOD.v BAD.v
lassign $argv good bad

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

proc reader_of {flops net} {
    foreach flop $flops {
        if {[lindex $flop 1] eq $net} {
            return $flop
        }
    }
    return ""
}

# An AHB read data register (hclk) whose output feeds the next flop's scan
# data directly, and a miss queue flop (clk_core) linked directly on both
# sides
set ahb ""
set core ""
foreach flop $flops {
    lassign $flop name data output
    if {$ahb eq "" && [string match {\\u_ahb.hrdata*} $name]} {
        set next [reader_of $flops $output]
        if {$next ne ""} {
            set ahb $flop
            set ahb_next $next
        }
    }
    if {$core eq "" && [string match {\\u_miss_queue.*} $name]} {
        set next [reader_of $flops $output]
        set previous ""
        foreach other $flops {
            if {[lindex $other 2] eq $data} {
                set previous $other
            }
        }
        if {$next ne "" && $previous ne ""} {
            set core $flop
            set core_next $next
        }
    }
}
if {$ahb eq "" || $core eq ""} {
    error "no pair of directly linked AHB and miss queue flops in $good"
}

proc set_scan_data {textName flop from to} {
    upvar $textName text
    set start [string first "[lindex $flop 0] " $text]
    set end   [string first ";" $text $start]
    set cell  [string range $text $start $end]
    set text  [string replace $text $start $end [string map [list ".SCD($from)" ".SCD($to)"] $cell]]
}

# The clk_core chain skips the miss queue flop, which goes between the AHB
# register and its successor on the hclk chain. Both chains keep their total
# length, so only the crossing from clk_core to hclk shows.
set_scan_data text $core_next [lindex $core 2] [lindex $core 1]
set_scan_data text $core      [lindex $core 1] [lindex $ahb 2]
set_scan_data text $ahb_next  [lindex $ahb 2]  [lindex $core 2]
puts "[lindex $core 0] moved between [lindex $ahb 0] and [lindex $ahb_next 0]"

set file [open $bad w]
puts -nonewline $file $text
close $file
