# ============================================================================
# route.tcl : detailed route and fill of the top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

# The router times its nets, so it reads the same corners and constraints
# as the stages before it, with scan_en and the BIST select free.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(BANK_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(BANK_FAST_LIB)

read_db $build/5_2_grt.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" {u_bist.bist_en$*}] -filter "direction == output"]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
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

tee -variable ::route_messages [list detailed_route \
  -output_drc           $build/reports/route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    Metal5 \
  -verbose 1 \
  {*}$limit_options]

# The count of the router's last iteration is the one that stands
set counts [regexp -all -inline {Number of violations = (\d+)} $::route_messages]
if {![llength $counts]} {
  error "route: the detailed route printed no violation count"
}
puts "Detailed route: [lindex $counts end] violations left, see reports/route_drc.rpt"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. The decap cells break Metal1 spacing (M1.b) in the kit's
# deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_to {name command} {
  tee -file $::build/reports/$name.rpt $command
}

report_to route_antennas {check_antennas}
report_to route_wire_length {report_wire_length -detailed_route -summary}

write_db  $build/5_3_route.odb
write_def $build/5_3_route.def
