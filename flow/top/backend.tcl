# ============================================================================
# backend.tcl : corners, constraints and settings of the routing stages
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

# Hold is repaired at both corners, so each bank is timed by its own view of
# the corner.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(BANK_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(BANK_FAST_LIB)

# The four bank instances and their views by corner
set banks     {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_libs [dict create slow $::env(BANK_LIB) fast $::env(BANK_FAST_LIB)]

# Clock slew aim at the slow corner, which keeps register clock pins under
# sign-off's 150 ps at the typical corner (the ratio is about 0.6 on this
# tree, as on the bank)
set clock_slew_aim_ns 0.23

# Database of an earlier stage
proc open_stage {name} {
  read_db $::build/$name.odb
  source $::platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints hold scan_en by case analysis, and the BIST select in
# mbist. The flow leaves both free: the shift paths from Q to the next
# flop's SCD are then timed in func and get their hold repair, and repair
# sees the BIST select's long net to the four banks in every mode.
proc bist_select_pins {} {
  set register [get_cells -filter "ref_name =~ sg13g2_*df*" {u_bist.bist_en$*}]
  get_pins -of_objects $register -filter "direction == output"
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [bist_select_pins]
}

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

source flow/top/settings.tcl

# A trial carries overflow on to the later stages instead of stopping.
set allow_congestion [expr {[info exists ::env(TOP_ALLOW_CONGESTION)] && $::env(TOP_ALLOW_CONGESTION) eq "1"}]

# Full global route, let finish with overflow and judged by the total of
# its last congestion table against the tracks allowed over
proc route_without_overflow {allowed report_name} {
  set report $::build/reports/$report_name.rpt
  file delete $report
  # The overflow was still falling after the router's 50 extra rounds
  # of rerouting, so it gets 100.
  set options [list -congestion_iterations 100 -congestion_report_file $report -verbose -allow_congestion]
  tee -variable ::route_messages [list global_route {*}$options]
  set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $::route_messages]
  if {![llength $totals]} {
    error "the global route printed no congestion table"
  }
  set overflow [lindex $totals end]
  if {$overflow == 0} {
    puts "Global route: no overflow"
  } elseif {$overflow <= $allowed} {
    puts "Global route: overflow of $overflow tracks, within the $allowed let pass here"
  } elseif {$::allow_congestion} {
    puts "Global route: overflow of $overflow tracks, carried on for a trial (TOP_ALLOW_CONGESTION=1)"
  } else {
    error "global route overflows by $overflow tracks, see reports/$report_name.rpt"
  }
}

# Plain fill only. The decap cells break Metal1 spacing (M1.b) in the kit's
# deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_to {name command} {
  tee -file $::build/reports/$name.rpt $command
}

# Lines of a report, into its file and the log
proc write_report {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Setup and hold at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    report_to ${stage}_${corner}_setup [list report_check_types -max_delay -recovery -corner $corner -digits 3]
    report_to ${stage}_${corner}_hold  [list report_check_types -min_delay -removal -corner $corner -digits 3]
  }
  report_to ${stage}_wns  {report_wns -digits 3}
  report_to ${stage}_tns  {report_tns -digits 3}
  report_to ${stage}_hold {report_worst_slack -min -digits 3}
}

# Detailed route on the signal layers. Returns the violation count of the
# router's last iteration, the one that stands.
proc detailed_route_counted {drc_report args} {
  tee -variable ::route_messages [list detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer    [lindex $::signal_layers 1] \
    -verbose 1 \
    {*}$args]
  set counts [regexp -all -inline {Number of violations = (\d+)} $::route_messages]
  if {![llength $counts]} {
    error "the detailed route printed no violation count"
  }
  lindex $counts end
}
