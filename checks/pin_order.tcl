# ============================================================================
# pin_order.tcl : memory pins of a layout against their documented order
# ============================================================================

# Usage: tclsh pin_order.tcl ORDER.rst LAYOUT.def

proc fail {text} {
    puts "FAIL: pin order: $text"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: pin_order.tcl ORDER.rst LAYOUT.def"
}
lassign $argv order_file def_file

foreach file [list $order_file $def_file] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

source [file join [file dirname [info script]] def_pins.tcl]

# ----------------------------------------------------------------------------
# Grid tables of the pin order document
# ----------------------------------------------------------------------------

# Each table is a list of rows, the header first. A row must fit on one
# line and have as many cells as its header, or the document is not read.
proc grid_tables {file} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set tables {}
    set rows {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trimright $line]
        if {[regexp {^\s*\+[-=+]+\+$} $line]} {
            continue
        }
        if {[regexp {^\s*\|(.*)\|$} $line -> inner]} {
            set cells [lmap cell [split $inner |] { string trim $cell }]
            if {[llength $rows] && [llength $cells] != [llength [lindex $rows 0]]} {
                fail "$file line $number: a row with [llength $cells] cells in a table of [llength [lindex $rows 0]]"
            }
            lappend rows $cells
            continue
        }
        if {[regexp {^\s*[+|]} $line]} {
            fail "$file line $number cannot be read as a table row"
        }
        if {[llength $rows]} {
            lappend tables $rows
            set rows {}
        }
    }
    if {[llength $rows]} {
        lappend tables $rows
    }
    return $tables
}

proc number {text what} {
    if {![string is double -strict $text]} {
        fail "the order gives '$text' as $what"
    }
    return $text
}

set edges_table {}
set order_table {}
foreach table [grid_tables $order_file] {
    set header [lindex $table 0]
    if {$header eq {{Edge of the notch} Layer {First offset (um)} {Pitch (um)} Pins}} {
        if {[llength $edges_table]} { fail "$order_file has two edge tables" }
        set edges_table [lrange $table 1 end]
    } elseif {$header eq {Edge Signal {Pin number} {Offset (um)}}} {
        if {[llength $order_table]} { fail "$order_file has two order tables" }
        set order_table [lrange $table 1 end]
    }
}
if {![llength $edges_table]} { fail "$order_file has no table of edges" }
if {![llength $order_table]} { fail "$order_file has no table of the order" }

# ----------------------------------------------------------------------------
# Edges: layer, first offset, pitch and pin count
# ----------------------------------------------------------------------------

foreach row $edges_table {
    lassign $row name layer first pitch count
    set edge [string tolower [lindex [split $name ", "] 0]]
    if {$edge ni {west south}} {
        fail "the order names an edge '$name'"
    }
    if {[info exists edge_layer($edge)]} {
        fail "the order gives the $edge edge twice"
    }
    if {![regexp {^(Metal[1-5]|TopMetal[12])$} $layer]} {
        fail "the order gives '$layer' as the layer of the $edge edge"
    }
    if {![string is integer -strict $count] || $count <= 0} {
        fail "the order gives '$count' pins on the $edge edge"
    }
    set edge_layer($edge) $layer
    set edge_first($edge) [number $first "the first offset of the $edge edge"]
    set edge_pitch($edge) [number $pitch "the pitch of the $edge edge"]
    set edge_count($edge) $count
}
foreach edge {west south} {
    if {![info exists edge_layer($edge)]} {
        fail "the order has no $edge edge"
    }
}

# ----------------------------------------------------------------------------
# Order: every bit with its edge and pin number
# ----------------------------------------------------------------------------

# The table's own offsets must follow from its pin numbers, so that a
# document that disagrees with itself is not taken for either reading.
proc offset_of {edge pin} {
    expr {$::edge_first($edge) + $pin * $::edge_pitch($edge)}
}

proc same {a b} {
    expr {abs($a - $b) < 0.0015}
}

set bit_count 0
foreach row $order_table {
    lassign $row edge_name signal pins offsets
    set edge [string tolower $edge_name]
    if {![info exists edge_layer($edge)]} {
        fail "the order puts $signal on an edge '$edge_name' that it does not describe"
    }
    if {[regexp {^``([a-z_0-9]+)\[(\d+):(\d+)\]``$} $signal -> base high low]} {
        if {$high < $low} {
            fail "the order gives $signal with its bits reversed"
        }
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits "$base\[$bit\]"
        }
    } elseif {[regexp {^``([a-z_0-9]+)``$} $signal -> base]} {
        set bits [list $base]
    } else {
        fail "the order gives a signal '$signal' that cannot be read"
    }
    if {[regexp {^(\d+)$} $pins -> first_pin]} {
        set last_pin $first_pin
    } elseif {![regexp {^(\d+) to (\d+)$} $pins -> first_pin last_pin]} {
        fail "the order gives '$pins' as the pin numbers of $signal"
    }
    if {$last_pin - $first_pin + 1 != [llength $bits]} {
        fail "the order gives [llength $bits] bits of $signal on pins $pins"
    }
    if {[regexp {^([0-9.]+)$} $offsets -> first_offset]} {
        set last_offset $first_offset
    } elseif {![regexp {^([0-9.]+) to ([0-9.]+)$} $offsets -> first_offset last_offset]} {
        fail "the order gives '$offsets' as the offsets of $signal"
    }
    if {![same $first_offset [offset_of $edge $first_pin]] || ![same $last_offset [offset_of $edge $last_pin]]} {
        set span [format %.2f [offset_of $edge $first_pin]]
        if {$last_pin != $first_pin} {
            append span " to " [format %.2f [offset_of $edge $last_pin]]
        }
        fail "the order places $signal at $offsets um, but its pins ($pins) of the $edge edge lie at $span um"
    }

    # Buses run from bit 0 upward
    set pin $first_pin
    foreach bit $bits {
        if {[info exists expected($bit)]} {
            fail "the order lists $bit twice"
        }
        if {[info exists taken($edge,$pin)]} {
            fail "the order gives pin $pin of the $edge edge to $taken($edge,$pin) and $bit"
        }
        set taken($edge,$pin) $bit
        set expected($bit) [list $edge $pin]
        incr pin
        incr bit_count
    }
}

foreach edge {west south} {
    for {set pin 0} {$pin < $edge_count($edge)} {incr pin} {
        if {![info exists taken($edge,$pin)]} {
            fail "the order leaves pin $pin of the $edge edge unnamed"
        }
    }
    if {[llength [array names taken $edge,*]] != $edge_count($edge)} {
        fail "the order names [llength [array names taken $edge,*]] pins on the $edge edge, not $edge_count($edge)"
    }
}

# ----------------------------------------------------------------------------
# Layout: outline and pins of the DEF
# ----------------------------------------------------------------------------

if {[catch {read_def_pins $def_file} layout]} {
    fail $layout
}
if {[catch {def_notch [dict get $layout outline]} notch]} {
    fail "$def_file: $notch"
}
lassign $notch die_x0 die_y0 die_x1 die_y1 notch_x notch_y

foreach {name shapes} [dict get $layout pins] {
    if {[string match mem_* $name] && [llength $shapes] != 1} {
        fail "$def_file: pin $name has [llength $shapes] shapes, not one"
    }
    set pin_shapes($name) $shapes
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A shape is on a notch edge when it lies inside the die, along the edge,
# and no further from the edge than its own length across it.
proc edge_of {shape} {
    lassign $shape layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x1 <= $::notch_x + 1e-6 && $y0 >= $::notch_y - 1e-6 && $y1 <= $::die_y1 + 1e-6
        && $::notch_x - $x < $x1 - $x0} {
        return [list west [expr {$y - $::notch_y}] [expr {$::notch_x - $x1}]]
    }
    if {$y1 <= $::notch_y + 1e-6 && $x0 >= $::notch_x - 1e-6 && $x1 <= $::die_x1 + 1e-6
        && $::notch_y - $y < $y1 - $y0} {
        return [list south [expr {$x - $::notch_x}] [expr {$::notch_y - $y1}]]
    }
    return {}
}

set misses {}
set placed(west)  0
set placed(south) 0
set gaps {}
foreach name [lsort -dictionary [array names pin_shapes]] {
    set listed [info exists expected($name)]
    if {!$listed && ![string match mem_* $name]} {
        foreach shape $pin_shapes($name) {
            if {[llength [edge_of $shape]]} {
                lappend misses "$name lies on the notch's [lindex [edge_of $shape] 0] edge, which the order does not give it"
            }
        }
        continue
    }
    if {!$listed} {
        lappend misses "$name is a memory pin that the order does not list"
        continue
    }
    lassign $expected($name) edge pin
    set shape [lindex $pin_shapes($name) 0]
    set layer [lindex $shape 0]
    set found [edge_of $shape]
    if {![llength $found]} {
        lassign $shape - x0 y0 x1 y1
        lappend misses [format "%s is not on the notch's %s edge: its shape spans (%.3f %.3f) to (%.3f %.3f)" \
                            $name $edge $x0 $y0 $x1 $y1]
        continue
    }
    lassign $found side offset gap
    lappend gaps $gap
    if {$side ne $edge} {
        lappend misses "$name is on the $side edge, the order puts it on the $edge edge"
        continue
    }
    incr placed($edge)
    if {$layer ne $edge_layer($edge)} {
        lappend misses "$name is on $layer, the order puts it on $edge_layer($edge)"
    }
    set want [offset_of $edge $pin]
    if {![same $offset $want]} {
        set at [expr {($offset - $edge_first($edge)) / $edge_pitch($edge)}]
        set where [expr {abs($at - round($at)) < 0.001 ? "pin [expr {round($at)}]'s place" : "no pin's place"}]
        lappend misses [format "%s is at %.3f um on the %s edge (%s), the order puts it at %.3f um (pin %d)" \
                            $name $offset $edge $where $want $pin]
    }
}

foreach name [lsort -dictionary [array names expected]] {
    if {![info exists pin_shapes($name)]} {
        lappend misses "$name is in the order but not in the layout"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set corner [format "(%.3f %.3f)" $notch_x $notch_y]
if {[llength $misses]} {
    foreach miss [lrange $misses 0 39] {
        puts "FAIL: pin order: $miss"
    }
    if {[llength $misses] > 40} {
        puts "FAIL: pin order: [expr {[llength $misses] - 40}] more differences"
    }
    set count [llength $misses]
    puts "FAIL: pin order: $count [expr {$count == 1 ? "difference" : "differences"}] from the order, notch corner at $corner um in $def_file"
    exit 1
}
puts [format "PASS: pin order: %d pins on the notch's west edge and %d on its south edge as ordered, notch corner at %s um, pins %.3f to %.3f um inside the edges, in %s" \
          $placed(west) $placed(south) $corner [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $def_file]
