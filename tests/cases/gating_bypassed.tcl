# ============================================================================
# gating_bypassed.tcl : response FIFO clock gates bypassed
# ============================================================================

# Usage: tclsh gating_bypassed.tcl GOOD.v BAD.v
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# Gate outputs and inputs
set pattern {sg13g2_slgcp_1\s+\\u_responses\.\S+\s+\(([^;]*)\);}
set bypass {}
foreach {match pins} [regexp -all -inline $pattern $text] {
    if {![regexp {\.CLK\(([^)]*)\)} $pins -> clock] || ![regexp {\.GCLK\(([^)]*)\)} $pins -> gated]} {
        error "a response FIFO gate has no CLK or GCLK net"
    }
    dict set bypass $gated $clock
}
if {[dict size $bypass] == 0} {
    error "no response FIFO clock gate in $good"
}

# Every flop clocked by a gate output takes the gate's input clock instead.
set moved 0
dict for {gated clock} $bypass {
    set from ".CLK($gated)"
    set to   ".CLK($clock)"
    incr moved [regsub -all "***=$from" $text [string map {\\ \\\\ & \\&} $to] text]
}
puts "[dict size $bypass] response FIFO gates bypassed, $moved clock pins moved"

set file [open $bad w]
puts -nonewline $file $text
close $file
