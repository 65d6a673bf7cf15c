# ============================================================================
# gating_bypassed.tcl : response FIFO clock gates bypassed
# ============================================================================

# Usage: tclsh gating_bypassed.tcl GOOD.v BAD.v
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# Each response FIFO gate becomes a plain buffer from its input clock to its
# output net, so that its flops, whether on the gate's own net or behind a
# clock tree, are clocked ungated.
set pattern {sg13g2_slgcp_1\s+(\\u_responses\.\S+)\s+\(([^;]*)\);}
set gates 0
set result ""
set start 0
foreach {span name pins} [regexp -all -inline -indices $pattern $text] {
    set cell [string range $text {*}$pins]
    if {![regexp {\.CLK\(([^)]*)\)} $cell -> clock] || ![regexp {\.GCLK\(([^)]*)\)} $cell -> gated]} {
        error "a response FIFO gate has no CLK or GCLK net"
    }
    append result [string range $text $start [expr {[lindex $span 0] - 1}]]
    append result "sg13g2_buf_1 [string range $text {*}$name] (.A($clock), .X($gated));"
    set start [expr {[lindex $span 1] + 1}]
    incr gates
}
append result [string range $text $start end]
if {$gates == 0} {
    error "no response FIFO clock gate in $good"
}
puts "$gates response FIFO gates replaced by buffers"

set file [open $bad w]
puts -nonewline $file $result
close $file
