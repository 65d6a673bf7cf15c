# ============================================================================
# pins.tcl : signal pins along the north edge by interface
# ============================================================================

source flow/bank/setup.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Bits of one field lie side by side, lowest first, and the two crossbar
# write ports alternate bit by bit because they meet at the queue's write
# multiplexers.
proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signals [$bterm getName]
}

set ordered {}
set group_sizes {}
foreach {group patterns} $pin_groups {
    set members {}
    foreach pattern $patterns {
        set matched {}
        foreach name $signals {
            if {[string match $pattern $name] && $name ni $ordered && $name ni $members} {
                lappend matched [list [bit_index $name] $name]
            }
        }
        if {![llength $matched]} {
            error "pin pattern '$pattern' of group $group matches no port"
        }
        foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $matched]] {
            lappend members [lindex $entry 1]
        }
    }
    lappend ordered {*}$members
    lappend group_sizes $group [llength $members]
}

set missing {}
foreach name $signals {
    if {$name ni $ordered} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "ports in no pin group: $missing"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# One free slot between groups. The pitch is a whole number of Metal4
# tracks and the row of pins is centred on the edge.
set groups [expr {[llength $group_sizes] / 2}]
set slots  [expr {[llength $ordered] + $groups - 1}]
set pitch  [expr {floor(($die_width - 2 * $pin_margin_um) / $slots / $track_x_pitch) * $track_x_pitch}]
set start  [expr {round(($die_width - ($slots - 1) * $pitch) / 2 / $track_x_pitch) * $track_x_pitch}]

puts [format "Pins: %d signals in %d groups, pitch %.2f um, from x = %.2f um" \
    [llength $ordered] $groups $pitch $start]

# place_pin takes the pin's centre.
set pin_y [expr {$die_top - [lindex $pin_size_um 1] / 2}]

set slot 0
set index 0
foreach {group size} $group_sizes {
    set first [expr {$start + $slot * $pitch}]
    for {set member 0} {$member < $size} {incr member} {
        set name [lindex $ordered $index]
        set x [expr {$start + $slot * $pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] \
            -pin_size $pin_size_um -force_to_die_boundary -placed_status
        incr slot
        incr index
    }
    puts [format "Pin group %-9s %3d pins from x = %8.2f to %8.2f um" $group $size $first [expr {$start + ($slot - 1) * $pitch}]]
    incr slot
}

# ----------------------------------------------------------------------------
# Keep-in along the outline
# ----------------------------------------------------------------------------

# The router's own spacing to these blockages keeps every wire more than
# the clearance inside the outline. On the pin layer the north band is cut
# into pieces between the pins.
set tech      [ord::get_db_tech]
set clearance [expr {round($edge_clearance_um * $dbu)}]
set opening   [expr {round($pin_opening_um * $dbu)}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]

set pin_spans {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $pin_layer} {
                lappend pin_spans [list [expr {[$box xMin] - $opening}] [expr {[$box xMax] + $opening}]]
            }
        }
    }
}
set pin_spans [lsort -integer -index 0 $pin_spans]

set first_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set last_level  [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set blockages 0
for {set level $first_level} {$level <= $last_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set bands [list \
        [list $x0 $y0 $x1 [expr {$y0 + $clearance}]] \
        [list $x0 $y0 [expr {$x0 + $clearance}] $y1] \
        [list [expr {$x1 - $clearance}] $y0 $x1 $y1]]
    if {[$layer getName] eq $pin_layer} {
        set from $x0
        foreach span $pin_spans {
            lassign $span left right
            if {$left > $from} {
                lappend bands [list $from [expr {$y1 - $clearance}] $left $y1]
            }
            set from [expr {max($from, $right)}]
        }
        lappend bands [list $from [expr {$y1 - $clearance}] $x1 $y1]
    } else {
        lappend bands [list $x0 [expr {$y1 - $clearance}] $x1 $y1]
    }
    foreach band $bands {
        odb::dbObstruction_create $block $layer {*}$band
        incr blockages
    }
}
puts [format "Keep-in: %d routing blockages %.2f um deep on %s to %s, %d pin openings" \
    $blockages $edge_clearance_um {*}$signal_layers [llength $pin_spans]]

save_stage 2_3_pins
