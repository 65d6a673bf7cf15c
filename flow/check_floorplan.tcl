# ============================================================================
# check_floorplan.tcl : placed bank against its floorplan and scan targets
# ============================================================================

source flow/bank/setup.tcl
source checks/verdicts.tcl

set def_file [environment CHECK_DEF $build/3_place.def]
set case     [environment CHECK_CASE ""]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

# A bad input for the check itself is an edit of the layout, made here.
if {$case ne ""} {
    puts "Applying $case"
    source $case
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

# Placed cells and SRAMs over the core. The floorplan sizes the core on the
# area that placement is expected to reach, so the placed figure must lie
# within two points of the target.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed    [expr {($cell_area + $macro_area) / $core_area}]
verdict utilisation [expr {abs($placed - $utilisation) > 0.02}] \
    [format "%.1f%% placed against %.0f%% planned (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
        [expr {100 * $placed}] [expr {100 * $utilisation}] $cell_area $macro_area $core_area]

verdict bank_width [expr {abs([um [$die dx]] - $bank_width_um) > 0.001}] \
    [format "%.2f um against %.2f um" [um [$die dx]] $bank_width_um]

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
lassign $margins west south east north
verdict core_margins [expr {abs($west - $core_margin_x_um) > 0.001 || abs($east - $core_margin_x_um) > 0.001 ||
                            abs($south - $core_margin_south_um) > 0.001 || abs($north - $core_margin_north_um) > 0.001}] \
    [format "core inside the outline by %.2f, %.2f, %.2f and %.2f um (west, south, east, north)" {*}$margins]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] != 4}] "[llength $macros] SRAMs"

set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set origin [$inst getOrigin]
    regexp {u_(tag|data)([01])} $name -> kind way

    set wanted [expr {$kind eq "tag" ? "R0" : "MX"}]
    verdict "orientation $name" [expr {[$inst getOrient] ne $wanted}] "[$inst getOrient], wanted $wanted"

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict "inside $name" [expr {!$inside}] "box ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"

    set on_grid [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}]
    verdict "grid $name" [expr {!$on_grid}] "origin [um [lindex $origin 0]] [um [lindex $origin 1]]"

    verdict "fixed $name" [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west     [expr {$centre_x < ([$core xMin] + [$core xMax]) / 2}]
    set north    [expr {$centre_y > ([$core yMin] + [$core yMax]) / 2}]
    verdict "side $name" [expr {$west != ($way == 0) || $north != ($kind eq "tag")}] \
        "[expr {$north ? "north" : "south"}] [expr {$west ? "west" : "east"}]"

    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        verdict "overlap $name [$other getName]" $overlap ""
    }
}

# Tag SRAMs lie behind the pin strip.
foreach inst $macros {
    if {![string match *tag* [$inst getName]]} continue
    set strip [um [expr {[$die yMax] - [[$inst getBBox] yMax]}]]
    verdict "strip [$inst getName]" [expr {abs($strip - $pin_strip_um) > 4}] [format "%.2f um to the pin edge" $strip]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell and no row may come within the keep-out of an SRAM.
set halo [expr {int(round($halo_um * $dbu))}]
set intruders {}
set rows_inside 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            lappend intruders [$cell getName]
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr rows_inside
        }
    }
}
verdict keep_out_cells [expr {[llength $intruders] > 0}] "[llength $intruders] cells inside [lrange $intruders 0 4]"
verdict keep_out_rows  [expr {$rows_inside > 0}] "$rows_inside rows inside"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set off_edge {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
            } elseif {[$box yMax] != [$die yMax] || $layer ne $pin_layer} {
                lappend off_edge [$bterm getName]
            }
        }
    }
}
verdict pin_side [expr {[llength $off_edge] > 0}] \
    "[llength $off_edge] signal pins off the north edge or off $pin_layer [lrange $off_edge 0 4]"
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers ne "TopMetal1"}] "supply pins on $supply_layers"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict signal_layers [expr {$signal_layers ne {Metal1 Metal5}}] "settings give [join $signal_layers -]"

# Wire shapes of a net as {layer x0 y0 x1 y1}, a via as one shape on each
# of its layers
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set walker [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [$sbox getViaBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $shapes
}

set tech      [ord::get_db_tech]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set above 0
set net_shapes [dict create]
foreach net [$block getNets] {
    set shapes [wire_shapes $net]
    dict set net_shapes [$net getName] $shapes
    if {[$net isSpecial]} continue
    foreach shape $shapes {
        set layer [$tech findLayer [lindex $shape 0]]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            incr above
        }
    }
}
verdict signal_wires [expr {$above > 0}] "$above signal shapes above [lindex $signal_layers 1]"

set bad_tracks {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid_of [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$grid_of eq "NULL"} {
        lappend bad_tracks $layer_name
        continue
    }
    set x_pitch [um [lindex [$grid_of getGridPatternX 0] 2]]
    set y_pitch [um [lindex [$grid_of getGridPatternY 0] 2]]
    if {abs($x_pitch - $track_x_pitch) > 1e-6 || abs($y_pitch - $track_y_pitch) > 1e-6} {
        lappend bad_tracks $layer_name
    }
}
verdict tracks [expr {[llength $bad_tracks] > 0}] "layers off the $track_x_pitch x $track_y_pitch grid: $bad_tracks"

# ----------------------------------------------------------------------------
# Outline keep-in
# ----------------------------------------------------------------------------

# Pieces of a rectangle that none of the covering rectangles holds
proc uncovered {box covers} {
    set pieces [list $box]
    foreach cover $covers {
        lassign $cover c0 d0 c1 d1
        set left {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
                lappend left $piece
                continue
            }
            if {$x0 < $c0} { lappend left [list $x0 $y0 $c0 $y1] }
            if {$c1 < $x1} { lappend left [list $c1 $y0 $x1 $y1] }
            set m0 [expr {max($x0, $c0)}]
            set m1 [expr {min($x1, $c1)}]
            if {$y0 < $d0} { lappend left [list $m0 $y0 $m1 $d0] }
            if {$d1 < $y1} { lappend left [list $m0 $d1 $m1 $y1] }
        }
        set pieces $left
    }
    return $pieces
}

proc outline_distance {x0 y0 x1 y1} {
    expr {min($x0 - [$::die xMin], $y0 - [$::die yMin], [$::die xMax] - $x1, [$::die yMax] - $y1)}
}

# Shapes within 5 um of the outline, as {layer net x0 y0 x1 y1 owner}: the
# wires and vias of every net, and the pins and obstructions of the cells
# and SRAMs, which a cell's rails overhang by 0.22 um.
set zone [expr {round(5.0 * $dbu)}]
set edge_shapes {}
dict for {name shapes} $net_shapes {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {[outline_distance $x0 $y0 $x1 $y1] < $zone} {
            lappend edge_shapes [list $layer $name $x0 $y0 $x1 $y1 "net $name"]
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[outline_distance [$box xMin] [$box yMin] [$box xMax] [$box yMax]] >= $zone + $dbu} continue
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set boxes  [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set mirror_x [expr {[$inst getOrient] in {MX R180}}]
    set mirror_y [expr {[$inst getOrient] in {MY R180}}]
    foreach shape $boxes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        set xs [list [$shape xMin] [$shape xMax]]
        set ys [list [$shape yMin] [$shape yMax]]
        if {$mirror_y} { set xs [lmap x $xs { expr {$width - $x} }] }
        if {$mirror_x} { set ys [lmap y $ys { expr {$height - $y} }] }
        set x0 [expr {[$box xMin] + [tcl::mathfunc::min {*}$xs]}]
        set x1 [expr {[$box xMin] + [tcl::mathfunc::max {*}$xs]}]
        set y0 [expr {[$box yMin] + [tcl::mathfunc::min {*}$ys]}]
        set y1 [expr {[$box yMin] + [tcl::mathfunc::max {*}$ys]}]
        if {[outline_distance $x0 $y0 $x1 $y1] < $zone} {
            lappend edge_shapes [list [$layer getName] "" $x0 $y0 $x1 $y1 "cell [$inst getName]"]
        }
    }
}

# Pin shapes by layer and net
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes "[[$box getTechLayer] getName] [[$bterm getNet] getName]" \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc pins_of {layer net} {
    if {$net ne "" && [dict exists $::pin_boxes "$layer $net"]} {
        return [dict get $::pin_boxes "$layer $net"]
    }
    return {}
}

proc describe {shape} {
    lassign $shape layer net x0 y0 x1 y1 owner
    format "%s %s (%.3f %.3f) (%.3f %.3f)" $owner $layer [um $x0] [um $y0] [um $x1] [um $y1]
}

# Only a pin, and the part of a wire that lies on a pin of its own net, may
# come nearer the outline than the edge clearance.
set clearance [expr {round($edge_clearance_um * $dbu)}]
set inner [list [expr {[$die xMin] + $clearance}] [expr {[$die yMin] + $clearance}] \
                [expr {[$die xMax] - $clearance}] [expr {[$die yMax] - $clearance}]]
set intruders {}
foreach shape $edge_shapes {
    lassign $shape layer net x0 y0 x1 y1
    if {[llength [uncovered [list $x0 $y0 $x1 $y1] [concat [list $inner] [pins_of $layer $net]]]]} {
        lappend intruders [describe $shape]
    }
}
verdict edge_keep_in [expr {[llength $intruders] > 0}] \
    [format "%d of %d shapes within 5 um of the outline come nearer than %.2f um besides pins %s" \
        [llength $intruders] [llength $edge_shapes] $edge_clearance_um [lrange $intruders 0 2]]

# The abstract's blockages, where one is named, must hold every shape near
# the outline on a routing layer, pins apart.
set abstract [environment CHECK_ABSTRACT ""]
if {$abstract ne ""} {
    set lef_file [open $abstract r]
    set lef_text [read $lef_file]
    close $lef_file
    set obs [dict create]
    set in_obs 0
    set size ""
    foreach line [split $lef_text "\n"] {
        regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> size_x size_y
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {!$in_obs} continue
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> obs_layer
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
            dict lappend obs $obs_layer [lmap value [list $a $b $c $d] { expr {round($value * $dbu)} }]
        }
    }
    verdict abstract_size [expr {![info exists size_x] || abs($size_x - [um [$die dx]]) > 0.001 || abs($size_y - [um [$die dy]]) > 0.001}] \
        "[expr {[info exists size_x] ? "$size_x x $size_y" : "no SIZE"}] um against [um [$die dx]] x [um [$die dy]] um in $abstract"

    set bare {}
    set judged 0
    foreach shape $edge_shapes {
        lassign $shape layer net x0 y0 x1 y1
        if {[[$tech findLayer $layer] getType] ne "ROUTING"} continue
        incr judged
        set covers [expr {[dict exists $obs $layer] ? [dict get $obs $layer] : {}}]
        if {[llength [uncovered [list $x0 $y0 $x1 $y1] [concat $covers [pins_of $layer $net]]]]} {
            lappend bare [describe $shape]
        }
    }
    verdict abstract_cover [expr {$judged == 0 || [llength $bare] > 0}] \
        [format "%d of %d routing-layer shapes within 5 um of the outline outside the blockages of %s %s" \
            [llength $bare] $judged $abstract [lrange $bare 0 2]]
} else {
    puts "skip  abstract_cover: no abstract named in CHECK_ABSTRACT, so its blockages were not judged"
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_connections [expr {[llength $open_supplies] > 0}] \
    "[llength $open_supplies] supply pins open or on the wrong net [lrange $open_supplies 0 4]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Spare flops stay off the chains, with every input tied low.
set plain {}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend plain [$inst getName]
    } elseif {[$inst findITerm SCD] eq "NULL"} {
        continue
    } elseif {[string match ${spare_prefix}* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend scan_flops $inst
    }
}
verdict scan_flops [expr {[llength $plain] > 0 || [llength $scan_flops] == 0}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

set scan_enable [[$block findBTerm scan_en] getNet]
set loose_enable 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        incr loose_enable
    }
}
verdict scan_enable [expr {$loose_enable > 0}] "$loose_enable scan flops with SCE open"

# Follows a chain from its scan input to each SCD in turn, through the
# buffers and inverters that repair puts on a flop's output. A link through
# an odd number of inverters shifts the bit inverted and is counted.
proc pass_through {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc inverting {inst} {
    string match sg13g2_inv* [[$inst getMaster] getName]
}

proc next_stops {net} {
    set stops {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current parity]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend stops [list flop $inst $parity]
            } elseif {[pass_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] [expr {$parity ^ [inverting $inst]}]
                    }
                }
            }
        }
    }
    return $stops
}

set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set end ""
    set broken ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set broken "[llength $stops] scan loads after $length flops"
            break
        }
        lassign [lindex $stops 0] kind item parity
        incr inverted $parity
        if {$kind eq "port"} {
            set end $item
            break
        }
        incr length
        dict set chained [$item getName] 1
        set net [[$item findITerm Q] getNet]
    }
    verdict "chain $chain" [expr {$end ne "scan_out\[$chain\]"}] \
        "$length flops from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}], $inverted links inverted $broken"
}
verdict chain_cover [expr {[dict size $chained] != [llength $scan_flops]}] \
    "[dict size $chained] of [llength $scan_flops] scan flops on a chain"

set spare_chained {}
set spare_loose {}
foreach inst $spare_flops {
    if {[dict exists $chained [$inst getName]]} {
        lappend spare_chained [$inst getName]
    }
    foreach pin {D SCD SCE RESET_B CLK} {
        set net [[$inst findITerm $pin] getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend spare_loose [$inst getName]/$pin
        }
    }
}
verdict spare_flops [expr {[llength $spare_chained] > 0 || [llength $spare_loose] > 0}] \
    "[llength $spare_flops] spare flops, [llength $spare_chained] on a chain [lrange $spare_chained 0 4],\
 [llength $spare_loose] inputs not tied low [lrange $spare_loose 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    error "$failures floorplan checks failed"
}
puts "All floorplan checks passed"
