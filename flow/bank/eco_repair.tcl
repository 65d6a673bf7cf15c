# ============================================================================
# eco_repair.tcl : timing repair of the ECO layout on sign-off parasitics
# ============================================================================

source flow/bank/setup.tcl
source flow/bank/eco_common.tcl
source flow/common/parasitics.tcl
source flow/common/eco_nets.tcl
open_stage_corners 3_layout
estimate_cuts_from_lef $tech_lef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# As in the release's repair round: the constraints are read after the
# wires, and the wires again after the port budgets.
read_signoff_parasitics $build/extract/3_layout
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
tee -variable sdc_messages -quiet [list read_sdc $sdc_file]
puts -nonewline $sdc_messages
if {[regexp {WARNING (?!STA-3290)} $sdc_messages]} {
    error "the constraints do not read clean"
}
read_signoff_parasitics $build/extract/3_layout

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

report_corners eco_repair_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The margins of the release's repair round
set eco_setup_margin_ns 0.02
set eco_hold_margin_ns  0.03

set before [cell_states]
set statuses [dict create]
set orients  [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set orients  [$inst getName] [$inst getOrient]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $eco_hold_margin_ns

# Locked through the repair itself, the cells of the layout were not
# sized at all, and the repair added 343 buffers instead, on port nets
# too, which changed the abstract's antenna figures. So the repair runs
# free, and each cell of the layout then goes back to its place and
# orientation. Cells that kept their master are locked there, and the
# legalizer finds room for the added and sized ones, moving a sized one
# only where it must.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y
    $inst setOrient [dict get $orients $name]
    $inst setLocation $x $y
    if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}

report_corners eco_repair_after

lassign [unroute_changed_nets $before] cell_count net_count
puts "ECO repair: $cell_count cells added, sized or moved, $net_count nets routed again"

set file [open $build/reports/eco_repair_cells.txt w]
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
        puts $file "added   [lindex $state 0] $name"
    } elseif {[dict get $before $name] ne $state} {
        puts $file "changed [dict get $before $name] -> $state $name"
    }
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $state 0]]} {
        puts $file "removed [lindex $state 0] $name"
    }
}
close $file

# ----------------------------------------------------------------------------
# Reroute and fill
# ----------------------------------------------------------------------------

global_route -end_incremental
route_unwired $block "ECO repair" eco_repair_drc

filler_placement $fill_cells
global_connect
check_placement -verbose
report_to eco_repair_antennas {check_antennas}

save_stage 4_repair
