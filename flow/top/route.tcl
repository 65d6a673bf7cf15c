# ============================================================================
# route.tcl : detailed route and fill of the top
# ============================================================================

source flow/top/backend.tcl
open_stage 5_2_grt

# ----------------------------------------------------------------------------
# Constraints and guides
# ----------------------------------------------------------------------------

# The router times its nets, so it reads the corners and constraints of the
# stages before it, with scan_en and the BIST select free.
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
read_guides $build/5_2_grt.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A trial may stop the router after a time limit, with violations left.
set time_limit $::env(TOP_ROUTE_TIME_LIMIT)
set limit_options {}
if {$time_limit > 0} {
  set limit_options [list -droute_time_limit $time_limit]
  puts "Detailed route: a trial, stopped after $time_limit s (TOP_ROUTE_TIME_LIMIT)"
}

set violations [detailed_route_counted $build/reports/route_drc.rpt {*}$limit_options]
puts "Detailed route: $violations violations left, see reports/route_drc.rpt"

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

write_db  $build/5_3_route.odb
write_def $build/5_3_route.def
