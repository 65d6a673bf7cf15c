# ============================================================================
# equiv_gate_swapped.tcl : placed netlist with one gate changed
# ============================================================================

# Usage: tclsh equiv_gate_swapped.tcl GOOD.v BAD.v
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# Gate before the fill error event flop
set flop {\u_tag_pipe.evt_fill_error$_DFF}
set start [string first $flop $text]
if {$start < 0} {
    error "no flop $flop in $good"
}
set end [string first ";" $text $start]
if {![regexp {\.D\(([^)]*)\)} [string range $text $start $end] -> net]} {
    error "no D pin on $flop"
}

set output -1
foreach pin {Y X} {
    set output [string first ".$pin\($net\)" $text]
    if {$output >= 0} break
}
if {$output < 0} {
    error "no gate drives $net"
}
set begin [expr {[string last ";" $text $output] + 1}]
if {![regexp -start $begin -indices {\s*sg13g2_([a-z0-9]+)_\d+\s+(\S+)} $text -> function instance]} {
    error "no cell before $net"
}

# Swap for the gate of the other function with the same pins
set twins {
    nand2 nor2  nor2 nand2  and2 or2  or2 and2
    nand3 nor3  nor3 nand3  and3 or3  or3 and3
    nand4 nor4  nor4 nand4  and4 or4  or4 and4
    a21oi o21ai  o21ai a21oi
}
set old [string range $text {*}$function]
if {![dict exists $twins $old]} {
    error "no twin for the $old gate that drives $net"
}
set new [dict get $twins $old]
puts "[string range $text {*}$instance]: $old becomes $new"
set text [string replace $text {*}$function $new]

set file [open $bad w]
puts -nonewline $file $text
close $file
