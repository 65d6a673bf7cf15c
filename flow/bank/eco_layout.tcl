# ============================================================================
# eco_layout.tcl : routed bank takes on the ECO netlist
# ============================================================================

source flow/bank/setup.tcl
source flow/bank/eco_common.tcl
source flow/common/eco_nets.tcl
open_stage_corners 0_base
set ::clock_tree_built 1
read_constraints

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Pins of every net, to find the nets whose wires must go
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Release's layout
# ----------------------------------------------------------------------------

remove_fillers
set before_cells [cell_states]
set file [open $build/reports/base_cells.txt w]
dict for {name state} $before_cells {
    puts $file "[join $state { }] $name"
}
close $file
puts "ECO utilization before: [utilization $block]"
set before_nets  [net_pins]
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist update
# ----------------------------------------------------------------------------

set eco_netlist [environment ECO_NETLIST $build/2_netlist.v]
source [environment ECO_UPDATE_HOOK tools/eco_update.tcl]

set added   {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed {}
dict for {name state} $before_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed [list $name [lindex $state 0]]
    }
}
puts "ECO update: $eco_update_count nets with other pins, [llength $added] cells added,\
    [llength $removed] removed, [llength $resized] resized"

set new_flops {}
set new_gates {}
foreach inst $added {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_flops $inst
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend new_gates $inst
    } elseif {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        error "ECO: new flop [$inst getName] is no scan flop"
    }
}

# Every cell of the release stays locked until the new ones are legal.
# The clock tree step otherwise moves cells of the release aside for its
# buffers (one by 35 um in a trial).
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------------
# Clock gates and leaves
# ----------------------------------------------------------------------------

# A new clock gate sits among the registers that it gates.
foreach gate $new_gates {
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {![llength $sinks]} {
        error "ECO: clock gate [$gate getName] gates nothing"
    }
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# The update hangs a new clock pin on some net of the tree, and may load a
# leaf past the library's fanout limit. Each new clock pin on the
# release's tree goes to the nearest leaf below the same gate or root that
# has room. A leaf drives only clock pins.
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![dict exists $before_nets [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked]} {
            set leaf 0
        }
    }
    if {$leaf} {
        lappend leaves [list $net [tree_root $net] [[$driver getInst] getLocation]]
    }
}

set clock_report {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![dict exists $before_nets [$net getName]]} continue
        set root  [tree_root $net]
        set place [$inst getLocation]
        set best  NULL
        foreach entry $leaves {
            lassign $entry leaf leaf_root leaf_place
            if {$leaf_root ne $root} continue
            set load [expr {[sink_count $leaf] - ($leaf eq $net)}]
            if {$load >= $cts_cluster_size} continue
            set length [distance $place $leaf_place]
            if {$best eq "NULL" || $length < $best_length} {
                set best $leaf
                set best_length $length
            }
        }
        if {$best eq "NULL"} {
            error "ECO: no leaf under [$root getName] has room for [$inst getName]"
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
        }
        lappend clock_report [format "%s/%s on %s (%d sinks, driver %.1f um away), update had %s" \
            [$inst getName] [[$iterm getMTerm] getName] [$best getName] [sink_count $best] \
            [expr {$best_length / 1000.0}] [$net getName]]
    }
}
foreach line $clock_report {
    puts "ECO clock: $line"
}

# Trees below the new gates, built alone, every other tree as it stands
set gated_nets [lmap gate $new_gates { [[$gate findITerm GCLK] getNet] getName }]
if {[llength $gated_nets]} {
    clock_tree_synthesis \
        -clk_nets             $gated_nets \
        -sink_clustering_size $cts_cluster_size \
        -max_skew             $cts_max_skew_ns \
        -max_slew             $cts_max_slew_ns
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The release's chains keep their order. New flops go to the chain of
# their side, west of the release's divide to chain 0, and are added after
# its last flop in nearest-first order, ahead of the scan_out buffer.
set base_flops [read_chains [environment ECO_BASE_CHAINS $build/reports/base_chains.txt]]
set west_edge {}
set east_edge {}
dict for {name entry} $base_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set x [lindex [$inst getLocation] 0]
    if {[lindex $entry 0] == 0} {
        lappend west_edge $x
    } else {
        lappend east_edge $x
    }
}
set divide [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2}]

set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set waiting {}
    foreach flop $new_flops {
        set west [expr {[lindex [$flop getLocation] 0] < $divide}]
        if {$west == ($chain == 0)} {
            lappend waiting $flop
        }
        if {[tree_root [[$flop findITerm SCE] getNet]] ne $scan_enable} {
            error "ECO: [$flop getName] has SCE off scan_en"
        }
    }
    if {![llength $waiting]} continue

    set order [chain_order $block $chain]
    set last  [$block findInst [lindex [lindex $order end] 0]]
    set end   [[$last findITerm Q] getNet]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    # The new flops go in at the last buffer on the way to scan_out whose
    # input net also feeds other loads. A buffer further back would take
    # the chain's end away from the logic that it shares.
    set splice NULL
    set walk [driver_of $port_net]
    while {$walk ne "NULL" && [$walk getInst] ne $last} {
        set input [[$walk getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
        set driver [driver_of $net]
        if {$net eq $end || [sink_count $net] > 1 || $driver eq "NULL"} {
            set splice $input
            break
        }
        set walk $driver
    }
    if {$splice eq "NULL" || [lindex [scan_source $splice] 0] ne [$last getName]} {
        error "ECO: chain $chain ends on no buffer to scan_out\[$chain\]"
    }

    set source $end
    set here [$last getLocation]
    set added_order {}
    while {[llength $waiting]} {
        set nearest [lindex $waiting 0]
        foreach flop $waiting {
            if {[distance $here [$flop getLocation]] < [distance $here [$nearest getLocation]]} {
                set nearest $flop
            }
        }
        set waiting [lsearch -all -inline -not -exact $waiting $nearest]
        [$nearest findITerm SCD] connect $source
        set output [$nearest findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$nearest getName]_scan"]
            $output connect $source
        }
        set here [$nearest getLocation]
        lappend added_order [$nearest getName]
    }
    $splice disconnect
    $splice connect $source
    puts "ECO scan: chain $chain gains [llength $added_order] flops after [$last getName]"
}
write_chains $block $scan_chains $build/reports/eco_chains.txt

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# The legalizer moves only the new cells into free sites beside them.
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The wires of every net whose pins changed, or whose cells were added,
# sized or moved, go. Every other wire stays.
lassign [unroute_changed_nets $before_cells] cell_count net_count
set after_nets [net_pins]
set rerouted [dict create]
dict for {name pins} $after_nets {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
        dict set rerouted $name 1
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unwired
        dict set rerouted [$net getName] 1
    }
}
puts "ECO route: $unwired nets without wires, [dict size $rerouted] nets to route"

global_route -end_incremental
route_unwired $block "ECO" eco_layout_drc

filler_placement $fill_cells
global_connect
check_placement -verbose
report_to eco_layout_antennas {check_antennas}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set file [open $build/reports/eco_layout_cells.txt w]
foreach inst $added {
    puts $file "added   [[$inst getMaster] getName] [$inst getName]"
}
foreach entry $removed {
    puts $file "removed [lindex $entry 1] [lindex $entry 0]"
}
foreach name $resized {
    puts $file "resized [lindex [dict get $before_cells $name] 0] -> [[[$block findInst $name] getMaster] getName] $name"
}
close $file
set file [open $build/reports/eco_layout_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file

save_stage 3_layout
