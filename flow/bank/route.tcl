# ============================================================================
# route.tcl : detailed route and fill
# ============================================================================

source flow/bank/setup.tcl
open_stage_corners 5_1_grt
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal [join $signal_layers -]
read_guides $build/5_1_grt.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_to route_antennas {check_antennas}
report_to route_wire_length {report_wire_length -detailed_route -summary}

save_stage 5_2_route
