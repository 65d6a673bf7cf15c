# ============================================================================
# abstract_pin_moved.tcl : top abstract with one memory pin moved
# ============================================================================

# Usage: tclsh abstract_pin_moved.tcl GOOD.lef BAD.lef
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# First port rectangle of one fill data pin
set name  {mem_fill_data[3]}
set start [string first "\n  PIN $name\n" $text]
if {$start < 0} {
    error "no pin $name in $good"
}
set end [string first "\n  END $name\n" $text $start]
if {![regexp -indices -start $start {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text where] || [lindex $where 1] > $end} {
    error "pin $name has no rectangle in $good"
}
regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [string range $text {*}$where] -> x0 y0 x1 y1

# One track further along the notch's south edge
set step 0.48
set moved [format {RECT  %.3f %s %.3f %s ;} [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1]
set text [string replace $text {*}$where $moved]

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "abstract_pin_moved: $name moved by $step um in $bad"
