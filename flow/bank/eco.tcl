# ============================================================================
# eco.tcl : timing repair of the routed bank on sign-off parasitics
# ============================================================================

source flow/bank/setup.tcl
source flow/common/parasitics.tcl
source flow/common/eco_nets.tcl
open_stage_corners 5_2_route
estimate_cuts_from_lef $tech_lef

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The constraints are read as read_constraints does, but after the wires,
# whose resistor loops the timer reports while the port budgets ask for
# clock arrivals. Any other warning stops the stage.
read_signoff_parasitics $build/extract/5_2_route
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
tee -variable sdc_messages -quiet [list read_sdc $sdc_file]
puts -nonewline $sdc_messages
if {[regexp {WARNING (?!STA-3290)} $sdc_messages]} {
    error "the constraints do not read clean"
}

# The port budgets asked the timer for clock arrivals, after which the
# nets keep the reduced models of that moment. The wires are read again.
read_signoff_parasitics $build/extract/5_2_route

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]

report_corners eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The margins of the top's ECO, whose reasons hold here too
set eco_setup_margin_ns 0.02
set eco_hold_margin_ns  0.03

# Cells that the repair sizes, adds or moves, and their nets, are routed
# again; every other wire stays.
set before [cell_states]

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $eco_hold_margin_ns
detailed_placement

report_corners eco_repaired

lassign [unroute_changed_nets $before] cell_count net_count
puts "ECO: $cell_count cells added, sized or moved, $net_count nets routed again"

# ----------------------------------------------------------------------------
# Reroute and fill
# ----------------------------------------------------------------------------

global_route -end_incremental

tee -variable ::route_messages [list detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $::route_messages]
if {![llength $counts]} {
    error "eco: the detailed route printed no violation count"
}
puts "ECO route: [lindex $counts end] violations left, see reports/eco_drc.rpt"

filler_placement $fill_cells
global_connect
check_placement -verbose

# The result is timed afresh on the sign-off extraction of its DEF. The
# database and DEF are written before any extraction, which drops the
# router's patches.
save_stage 5_3_eco
