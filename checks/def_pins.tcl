# ============================================================================
# def_pins.tcl : outline, fixed blocks and pins of a DEF
# ============================================================================

# Reads the header, the COMPONENTS lines of the blocks named by pattern and
# the PINS section. Returns a dict: units, outline (list of {x y} in um),
# blocks (name to {master x y orientation}) and pins (name to a list of
# {layer x0 y0 x1 y1} in um). Anything that cannot be read is an error.
proc read_def_pins {file {block_pattern {}}} {
    if {![file readable $file]} {
        error "$file is missing"
    }
    set stream [open $file]
    set units 0
    set die {}
    set blocks {}
    set pin_text ""
    set declared -1
    set section ""
    set ended 0
    while {[gets $stream line] >= 0} {
        if {$section eq "PINS"} {
            if {[regexp {^\s*END\s+PINS\s*$} $line]} {
                set ended 1
                break
            }
            append pin_text $line " "
            continue
        }
        if {$section eq "COMPONENTS"} {
            if {[regexp {^\s*END\s+COMPONENTS\s*$} $line]} {
                set section ""
            } elseif {$block_pattern ne "" && [regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master - x y orient]
                      && [string match $block_pattern $name]} {
                dict set blocks $name [list $master $x $y $orient]
            }
            continue
        }
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
            continue
        }
        if {[regexp {^\s*DIEAREA\s+(.*);\s*$} $line -> points]} {
            set die [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points]
            continue
        }
        if {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} {
            set section COMPONENTS
            continue
        }
        if {[regexp {^\s*PINS\s+(\d+)\s*;} $line -> declared]} {
            set section PINS
        }
    }
    close $stream
    if {$units <= 0} { error "$file has no distance units" }
    if {![llength $die]} { error "$file has no die area" }
    if {!$ended} { error "$file has no complete PINS section" }

    set outline {}
    foreach {- x y} $die {
        lappend outline [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    dict for {name block} $blocks {
        lassign $block master x y orient
        dict set blocks $name [list $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
    }

    set statements [lrange [split $pin_text ";"] 0 end-1]
    if {[llength $statements] != $declared} {
        error "$file declares $declared pins and holds [llength $statements]"
    }
    set pins {}
    foreach statement $statements {
        if {![regexp {^\s*-\s+(\S+)\s} $statement -> name]} {
            error "$file: a pin statement cannot be read: [string range [string trim $statement] 0 60]"
        }
        set name [string map {\\ {}} $name]
        set ports [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement]
        set layers [regexp -all {\+\s+LAYER\s} $statement]
        if {![llength $ports] || [llength $ports] / 10 != $layers || [regexp {\+\s+(POLYGON|VIA)\s} $statement]} {
            error "$file: pin $name is not a set of placed rectangles: [string trim $statement]"
        }
        set shapes {}
        foreach {- layer x0 y0 x1 y1 - x y orient} $ports {
            set box [def_transform [list $x0 $y0 $x1 $y1] $orient $x $y]
            if {$box eq {}} {
                error "$file: pin $name has an orientation '$orient'"
            }
            lappend shapes [list $layer {*}[lmap value $box { expr {double($value) / $units} }]]
        }
        dict set pins $name $shapes
    }
    return [dict create units $units outline $outline blocks $blocks pins $pins]
}

# A pin's rectangle placed at x y with a DEF orientation
proc def_transform {box orient x y} {
    lassign $box x0 y0 x1 y1
    switch $orient {
        N  { set corners [list $x0 $y0 $x1 $y1] }
        S  { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
        FN { set corners [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
        FS { set corners [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
        W  { set corners [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
        E  { set corners [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
        FW { set corners [list $y0 $x0 $y1 $x1] }
        FE { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
        default { return {} }
    }
    lassign $corners a b c d
    list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]
}

# The notch of an L-shaped outline: {die_x0 die_y0 die_x1 die_y1 notch_x
# notch_y}, where the notch is the missing north-east corner of the
# bounding box and (notch_x, notch_y) the outline's one reflex vertex.
proc def_notch {outline} {
    if {[llength $outline] != 6} {
        error "the die outline has [llength $outline] vertices, not the six of an L"
    }
    set xs [lmap point $outline { lindex $point 0 }]
    set ys [lmap point $outline { lindex $point 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {[lsearch -exact $outline [list $x1 $y1]] >= 0} {
        error "the die's north-east corner is not notched"
    }
    set inner {}
    foreach point $outline {
        lassign $point x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend inner $point
        }
    }
    if {[llength $inner] != 1} {
        error "the outline has [llength $inner] inner corners, not one"
    }
    list $x0 $y0 $x1 $y1 {*}[lindex $inner 0]
}
