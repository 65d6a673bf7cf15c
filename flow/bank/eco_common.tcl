# ============================================================================
# eco_common.tcl : scan chain order of a routed bank
# ============================================================================

# Walks back from an input pin through buffers, delay cells and inverters
# to the scan flop or input port that feeds it. Returns the flop or port
# name, the number of inverters passed and the pin that the last net
# reaches.
proc scan_source {iterm} {
    set inversions 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions $iterm]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "scan: net [$net getName] has no driver"
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [list [$driver getName] $inversions $iterm]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            error "scan: the link into [[$iterm getInst] getName] passes $master [$driver getName]"
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        }
        set iterm [$driver findITerm A]
    }
}

# Flops of one chain from scan_in to scan_out, each as {name inversions}
proc chain_order {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "scan: scan_out\[$chain\] has no driver"
    }
    set load [[$driver getInst] findITerm A]
    if {[[$driver getInst] findITerm SCD] ne "NULL"} {
        set load $driver
    }

    set order {}
    lassign [scan_source $load] name inversions
    while {$name ne "scan_in\[$chain\]"} {
        if {[llength $order] > [llength [$block getInsts]]} {
            error "scan: chain $chain closes on itself"
        }
        lappend order [list $name $inversions]
        lassign [scan_source [[$block findInst $name] findITerm SCD]] name inversions
    }
    return [lreverse $order]
}

# One line a flop: chain, position, cell, inverters before it, name. The
# name comes last, so that brackets in it need no quoting.
proc write_chains {block chains file_name} {
    set file [open $file_name w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set position 0
        foreach entry [chain_order $block $chain] {
            lassign $entry name inversions
            set master [[[$block findInst $name] getMaster] getName]
            puts $file [format "%d %5d %-18s %d %s" $chain $position $master $inversions $name]
            incr position
        }
        puts "Scan chain $chain: $position flops from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    close $file
}

proc read_chains {file_name} {
    set flops [dict create]
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> chain position master inversions name]} {
            error "scan: $file_name: cannot read '$line'"
        }
        dict set flops $name [list $chain $position $master]
    }
    close $file
    return $flops
}

proc is_fill {master} {
    expr {[lsearch -exact $::fill_cells $master] >= 0}
}

# Cells but fill, and the SRAMs, over the core, as the placement stage
# counts them. Returns a line for the log.
proc utilization {block} {
    set dbu        [$block getDbUnitsPerMicron]
    set core       [$block getCoreArea]
    set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_fill [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    format "%d cells, cell area %.0f um2, macro area %.0f um2, core %.0f um2, %.2f%%" \
        $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

# The router moves wires of other nets aside where the new ones need the
# room. Each net that keeps its wire is marked dont_touch for the detailed
# route, which spared every port net in a trial (five were moved without
# it, and the abstract's antenna figures changed). Returns the nets that
# were marked.
proc hold_wired_nets {block} {
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# Detailed route of the nets left unwired, with every wired net held, and
# the count of violations that the router leaves
proc route_unwired {block label report} {
    global build signal_layers
    set held [hold_wired_nets $block]
    tee -variable ::route_messages [list detailed_route \
        -output_drc $build/reports/$report.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer    [lindex $signal_layers 1] \
        -verbose 1]
    release_nets $held
    set counts [regexp -all -inline {Number of violations = (\d+)} $::route_messages]
    if {![llength $counts]} {
        error "$label: the detailed route printed no violation count"
    }
    puts "$label route: [lindex $counts end] violations left, see reports/$report.rpt"
}
