# ============================================================================
# integration_tables.tcl : outline, pin and tap tables from the layout
# ============================================================================

# Usage: tclsh integration_tables.tcl LAYOUT.def BANK.lef DOCUMENT.rst
#
# Rewrites each block of DOCUMENT.rst between '.. generated NAME' and
# '.. end generated NAME' from the routed top's DEF and the bank's abstract.

proc fail {text} {
    puts "FAIL: integration tables: $text"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: integration_tables.tcl LAYOUT.def BANK.lef DOCUMENT.rst"
}
lassign $argv def_file lef_file document

source [file join [file dirname [info script]] def_pins.tcl]

if {[catch {read_def_pins $def_file u_bank*} layout]} {
    fail $layout
}
if {[catch {def_notch [dict get $layout outline]} notch]} {
    fail "$def_file: $notch"
}
lassign $notch die_x0 die_y0 die_x1 die_y1 notch_x notch_y

if {![file readable $lef_file]} {
    fail "$lef_file is missing"
}
set stream [open $lef_file]
set lef_text [read $stream]
close $stream
if {![regexp {\n\s*MACRO\s+(\S+).*?\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef_text -> bank_master bank_width bank_height]} {
    fail "$lef_file has no macro size"
}

proc um {value} {
    format %.2f $value
}

# Grid table from a header and rows, each column as wide as its widest cell
proc grid_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule "+[join [lmap width $widths { string repeat - [expr {$width + 2}] }] +]+"
    set head "+[join [lmap width $widths { string repeat = [expr {$width + 2}] }] +]+"
    set lines [list $rule [grid_line $header $widths] $head]
    foreach row $rows {
        lappend lines [grid_line $row $widths] $rule
    }
    join $lines "\n"
}

proc grid_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format " %-*s " $width $cell]
    }
    return "|[join $parts |]|"
}

# A table directive with its grid table indented under it
proc table_block {title header rows} {
    set lines [lmap line [split [grid_table $header $rows] "\n"] { string cat "   " $line }]
    string cat ".. table:: $title\n\n" [join $lines "\n"]
}

set blocks {}

# ----------------------------------------------------------------------------
# Outline and banks
# ----------------------------------------------------------------------------

set rows {}
lappend rows [list "Die, bounding box" "([um $die_x0], [um $die_y0])" "([um $die_x1], [um $die_y1])" \
                  "[um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]]"]
lappend rows [list "Notch" "([um $notch_x], [um $notch_y])" "([um $die_x1], [um $die_y1])" \
                  "[um [expr {$die_x1 - $notch_x}]] x [um [expr {$die_y1 - $notch_y}]]"]
set orientation_name {N upright FS "mirrored about the x axis" FN "mirrored about the y axis" S "turned 180 degrees"}
set banks [dict get $layout blocks]
if {[dict size $banks] != 4} {
    fail "$def_file holds [dict size $banks] bank instances, not four"
}
foreach name [lsort [dict keys $banks]] {
    lassign [dict get $banks $name] master x y orient
    if {$master ne $bank_master} {
        fail "$name is a $master, not a $bank_master"
    }
    if {![dict exists $orientation_name $orient]} {
        fail "$name is placed $orient, which turns the bank"
    }
    lappend rows [list "``$name`` ([dict get $orientation_name $orient])" "([um $x], [um $y])" \
                      "([um [expr {$x + $bank_width}]], [um [expr {$y + $bank_height}]])" \
                      "[um $bank_width] x [um $bank_height]"]
}
set area [expr {(($die_x1 - $die_x0) * ($die_y1 - $die_y0) - ($die_x1 - $notch_x) * ($die_y1 - $notch_y)) / 1e6}]

# Memory pins and how far their shapes lie inside the notch's edges
set insets {}
foreach {name shapes} [dict get $layout pins] {
    if {![string match mem_* $name]} continue
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$x1 <= $notch_x && $y0 >= $notch_y} {
        lappend insets [expr {$notch_x - $x1}]
    } elseif {$y1 <= $notch_y && $x0 >= $notch_x} {
        lappend insets [expr {$notch_y - $y1}]
    } else {
        fail "memory pin $name lies on neither of the notch's inner edges"
    }
}
if {![llength $insets]} {
    fail "$def_file has no memory pins"
}
set inset_low  [um [tcl::mathfunc::min {*}$insets]]
set inset_high [um [tcl::mathfunc::max {*}$insets]]
set inset_text [expr {$inset_low eq $inset_high ? "$inset_low um" : "$inset_low to $inset_high um"}]

dict set blocks outline [string cat \
    "Table 1 gives the outline and the bank sites. The L covers [format %.2f $area] mm2.\n\n" \
    [table_block "Table 1. Outline and bank sites (um)" {Item {Lower left} {Upper right} Size} $rows] \
    "\n\nThe notch's inner edges carry [llength $insets] memory pins, whose shapes lie $inset_text\n" \
    "inside the edges."]

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------

# Each pin goes to the die edge that its shape touches. The notch's edges
# are left to the memory pin order.
set tolerance 0.001
set edge_pins(west)  {}
set edge_pins(south) {}
set edge_pins(north) {}
set memory_count 0
foreach {name shapes} [dict get $layout pins] {
    if {$name in {VDD VSS}} {
        continue
    }
    if {[llength $shapes] != 1} {
        fail "pin $name has [llength $shapes] shapes"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[string match mem_* $name]} {
        incr memory_count
    } elseif {$x0 <= $die_x0 + $tolerance} {
        lappend edge_pins(west) [list $name $layer $y]
    } elseif {$y0 <= $die_y0 + $tolerance} {
        lappend edge_pins(south) [list $name $layer $x]
    } elseif {$y1 >= $die_y1 - $tolerance && $x1 <= $notch_x} {
        lappend edge_pins(north) [list $name $layer $x]
    } else {
        fail "pin $name at ([um $x], [um $y]) touches no edge that the tables cover"
    }
}

# Runs of one bus in edge order, with its bits in the order met
proc runs {pins} {
    set result {}
    foreach pin $pins {
        lassign $pin name layer along
        if {![regexp {^(.*?)(\[(\d+)\])?$} $name -> base - bit]} {
            fail "pin name $name cannot be read"
        }
        if {[llength $result] && [lindex $result end 0] eq $base} {
            lassign [lindex $result end] - bits layers first -
            lappend bits $bit
            if {$layer ni $layers} { lappend layers $layer }
            lset result end [list $base $bits $layers $first $along]
        } else {
            lappend result [list $base [list $bit] [list $layer] $along $along]
        }
    }
    return $result
}

proc bit_text {bits} {
    if {[lindex $bits 0] eq ""} {
        return "-"
    }
    set ascending [expr {[lsort -integer $bits] eq $bits}]
    set descending [expr {[lsort -integer -decreasing $bits] eq $bits}]
    set first [lindex $bits 0]
    set last [lindex $bits end]
    if {[llength $bits] == 1} {
        return $first
    }
    if {($ascending || $descending) && abs($last - $first) + 1 == [llength $bits]} {
        return "$first to $last"
    }
    fail "bus bits [join $bits ,] are not in order along the edge"
}

set sizes {}
foreach edge {west south north} {
    foreach pin $edge_pins($edge) {
        lassign [lindex [dict get $layout pins [lindex $pin 0]] 0] - x0 y0 x1 y1
        set across [expr {$edge eq "west" ? $x1 - $x0 : $y1 - $y0}]
        set along  [expr {$edge eq "west" ? $y1 - $y0 : $x1 - $x0}]
        dict set sizes "[um $along] um wide and [um $across] um deep" 1
    }
}
if {[dict size $sizes] != 1} {
    fail "the edge pins have [dict size $sizes] shapes: [join [dict keys $sizes] {; }]"
}
dict set blocks pin_shapes "Every pin shape on these edges is [lindex [dict keys $sizes] 0] and touches the edge."

set table_number 2
foreach edge {west south north} heading {
    "north to south, y of each pin centre"
    "west to east, x of each pin centre"
    "west to east, x of each pin centre"
} {
    set order [expr {$edge eq "west" ? "-decreasing" : "-increasing"}]
    set pins [lsort -real $order -index 2 $edge_pins($edge)]
    set positions [lmap pin $pins { lindex $pin 2 }]
    if {[llength [lsort -unique -real $positions]] != [llength $positions]} {
        fail "two pins of the $edge edge share one position"
    }
    set rows {}
    foreach run [runs $pins] {
        lassign $run base bits layers first last
        lappend rows [list "``$base``" [bit_text $bits] [join $layers ", "] [um $first] [um $last]]
    }
    set count [llength $pins]
    set title "Table $table_number. Pins of the $edge edge, $heading (um)"
    dict set blocks pins_$edge [string cat \
        "Table $table_number lists the $count pins of the $edge edge in order.\n\n" \
        [table_block $title {Signal Bits Layer First Last} $rows]]
    incr table_number
}
if {$memory_count != 208} {
    puts "note: integration tables: $memory_count memory pins, where the pin order lists 208"
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

set rows {}
foreach rail {VDD VSS} {
    if {![dict exists $layout pins $rail]} {
        fail "$def_file has no $rail pin"
    }
    set taps {}
    foreach shape [dict get $layout pins $rail] {
        lassign $shape layer x0 y0 x1 y1
        set west  [expr {$x0 - $die_x0}]
        set south [expr {$y0 - $die_y0}]
        set edge [expr {$west <= $south ? "west" : "south"}]
        lappend taps [list $edge [expr {$edge eq "west" ? $y0 : $x0}] $layer $x0 $y0 $x1 $y1]
    }
    foreach tap [lsort -index 1 -real [lsort -index 0 -decreasing $taps]] {
        lassign $tap edge - layer x0 y0 x1 y1
        lappend rows [list $rail $edge $layer "([um $x0], [um $y0])" "([um $x1], [um $y1])" \
                          "([um [expr {($x0 + $x1) / 2}]], [um [expr {($y0 + $y1) / 2}]])"]
    }
}
set rows [lsort -index 0 [lsort -index 1 -decreasing $rows]]
dict set blocks taps [string cat \
    "Table $table_number lists the supply taps.\n\n" \
    [table_block "Table $table_number. Supply taps (um)" {Rail Edge Layer {Lower left} {Upper right} Centre} $rows]]

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

if {![file readable $document]} {
    fail "$document is missing"
}
set stream [open $document]
set text [read $stream]
close $stream

dict for {name content} $blocks {
    set begin ".. generated $name\n"
    set end   ".. end generated $name\n"
    set start [string first $begin $text]
    set stop  [string first $end $text]
    if {$start < 0 || $stop < $start} {
        fail "$document has no block '$name'"
    }
    set head [string range $text 0 [expr {$start + [string length $begin] - 1}]]
    set text "$head\n$content\n\n[string range $text $stop end]"
}

set stream [open $document w]
puts -nonewline $stream $text
close $stream
puts "PASS: integration tables: [join [dict keys $blocks] {, }] written to $document from $def_file"
