# ============================================================================
# levels_net_unannotated.tcl : one bank net left out of its parasitics
# ============================================================================

# Usage: tclsh levels_net_unannotated.tcl GOOD.spef BAD.spef
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# The net of the first crossbar write data bit inside the bank
if {![regexp -line {^\*(\d+) wr0_wdata\[0\]$} $text -> index]} {
    error "no net wr0_wdata\[0\] in $good"
}
set start [string first "\n*D_NET *$index " $text]
set end   [string first "\n*END" $text $start]
if {$start < 0 || $end < 0} {
    error "no parasitics of net *$index in $good"
}
puts "net wr0_wdata\[0\] (*$index) removed"
set text [string replace $text $start [expr {$end + 4}] ""]

set file [open $bad w]
puts -nonewline $file $text
close $file
