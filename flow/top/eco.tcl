# ============================================================================
# eco.tcl : timing repair of the routed top on extracted wires
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(BANK_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(BANK_FAST_LIB)

read_db $build/5_3_route.odb
source $platform/setRC.tcl

# scan_en and the BIST select stay free, as in the earlier stages, so that
# the shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" {u_bist.bist_en$*}] -filter "direction == output"]
set_max_transition 0.6 [current_design]

set_dont_use {
  sg13g2_decap_*  sg13g2_fill_*   sg13g2_antennanp  sg13g2_sighold
  sg13g2_lgcp_1   sg13g2_dfrbp_2  sg13g2_sdfbbp_*
  sg13g2_dlhq_*   sg13g2_dlhr_*   sg13g2_dlhrq_*    sg13g2_dllr_*   sg13g2_dllrq_*
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc report_to {name command} {
  tee -file $::build/reports/$name.rpt $command
}

proc report_corners {prefix} {
  foreach corner {slow fast} {
    report_to ${prefix}_${corner}_setup [list report_check_types -max_delay -corner $corner -digits 3]
    report_to ${prefix}_${corner}_hold  [list report_check_types -min_delay -corner $corner -digits 3]
  }
  report_to ${prefix}_wns {report_wns -digits 3}
  report_to ${prefix}_tns {report_tns -digits 3}
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# The timer takes extracted wires only as read back from a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_eco_before.spef
read_spef  $build/5_4_eco_before.spef
report_corners eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that the repair sizes, adds or moves, and their nets, are routed
# again; every other wire stays. Cell places and masters are noted first.
array set before {}
foreach inst [[ord::get_db_block] getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.02
detailed_placement

set changed_nets {}
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells added, sized or moved, [dict size $changed_nets] nets routed again"

global_route -end_incremental

tee -variable ::route_messages [list detailed_route \
  -output_drc           $build/reports/eco_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    Metal5 \
  -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $::route_messages]
if {![llength $counts]} {
  error "eco: the detailed route printed no violation count"
}
puts "ECO route: [lindex $counts end] violations left, see reports/eco_drc.rpt"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_eco_after.spef
read_spef  $build/5_4_eco_after.spef
report_corners eco_after

write_db  $build/5_4_eco.odb
write_def $build/5_4_eco.def
