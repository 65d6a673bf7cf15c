# ============================================================================
# pin_order_swapped.tcl : routed top with two memory pins swapped
# ============================================================================

# Usage: tclsh pin_order_swapped.tcl GOOD.def BAD.def
lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# Placement of one pin in the PINS section
proc placement {text name} {
    set start [string first "\n    - $name + NET " $text]
    if {$start < 0} {
        error "no pin $name"
    }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\+ FIXED \(\s*-?\d+\s+-?\d+\s*\)} $text where] || [lindex $where 1] > $end} {
        error "pin $name is not fixed"
    }
    return $where
}

# Two neighbours in the fill data bus
set first  {mem_fill_data[3]}
set second {mem_fill_data[4]}
set first_at  [placement $text $first]
set second_at [placement $text $second]
set first_text  [string range $text {*}$first_at]
set second_text [string range $text {*}$second_at]
puts "$first: $first_text becomes $second_text"
puts "$second: $second_text becomes $first_text"

# The later one is replaced first, so the earlier indices stay valid
if {[lindex $first_at 0] > [lindex $second_at 0]} {
    set text [string replace $text {*}$first_at $second_text]
    set text [string replace $text {*}$second_at $first_text]
} else {
    set text [string replace $text {*}$second_at $first_text]
    set text [string replace $text {*}$first_at $second_text]
}

set file [open $bad w]
puts -nonewline $file $text
close $file
