# ============================================================================
# levels_clock_leaf_loaded.tcl : one bank clock leaf loaded with 0.5 pF
# ============================================================================

# Usage: tclsh levels_clock_leaf_loaded.tcl GOOD.spef BAD.spef
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# First leaf net of the bank's clock tree
if {![regexp -line {^\*(\d+) (clknet_leaf_\S+)$} $text -> index name]} {
    error "no clock leaf net in $good"
}
set start [string first "\n*D_NET *$index " $text]
set caps  [string first "\n*CAP\n" $text $start]
if {$start < 0 || $caps < 0} {
    error "no capacitances of $name in $good"
}

# The first ground capacitance of the net becomes 0.5 pF, in the file's
# capacitance unit.
if {![regexp {\*C_UNIT\s+([0-9.]+)\s+PF} $text -> unit]} {
    error "no capacitance unit in $good"
}
set line_start [expr {$caps + 6}]
set line_end   [string first "\n" $text $line_start]
set line       [string range $text $line_start [expr {$line_end - 1}]]
if {[llength $line] != 3} {
    error "first capacitance of $name is not to ground: $line"
}
set value [format %.6f [expr {0.5 / $unit}]]
lset line 2 $value
puts "$name (*$index): [lindex $line 1] to ground is $value x $unit pF"
set text [string replace $text $line_start [expr {$line_end - 1}] [join $line " "]]

set file [open $bad w]
puts -nonewline $file $text
close $file
