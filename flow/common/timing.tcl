# ============================================================================
# timing.tcl : one mode and corner of a routed layout, extracted
# ============================================================================

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session: with two loaded, the port budgets' clock arrivals
# and the views' delays mix the corners.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)

# The timer takes the SPEF's divider while it reads the file, so that a
# slash in a kept module's cell names stays part of the name.
proc read_parasitics {spef} {
  set file [open $spef]
  set header [read $file 2000]
  close $file
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "timing: $spef has no divider line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

set spef $::env(TIMING_SPEF)
read_parasitics $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE    $::env(TIMING_MODE)
set ::clock_tree_built 1
source $::env(TIMING_SDC)

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# The port budgets asked the timer for clock arrivals, after which each
# net keeps the reduced model of that moment. Reading the parasitics again
# times the ports with the loads that the constraints set.
read_parasitics $spef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set reports $::env(TIMING_REPORTS)
file mkdir $reports

# A SPEF whose names the timer does not match leaves nets without wires and
# reads far too kind, so a driver with loads but no parasitics stops the
# run. Drivers of nothing, such as an SRAM's unused outputs, are counted.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set file [open $reports/annotation.rpt]
set annotation [split [read $file] \n]
close $file
set unannotated -1
set loaded {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} continue
  if {[regexp {^Found} $line]} {
    break
  }
  if {$unannotated < 0 || [string trim $line] eq ""} continue
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$unannotated < 0} {
  error "timing: report_parasitic_annotation printed no count"
}
if {[llength $loaded]} {
  error "timing: [llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $reports/hold.rpt

set endpoints [open $reports/endpoints.txt w]
set summary   [open $reports/summary.txt w]
puts $summary [format "%-6s %-6s %-6s %10s %8s %10s  %s" \
  mode corner check slack_ns missing missed_ns "endpoint <- startpoint"]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -sort_by_slack]
  if {![llength $ends]} {
    error "timing: no $check path found"
  }
  set missing 0
  set missed  0.0
  foreach end $ends {
    set slack [get_property $end slack]
    puts $endpoints [format "%s %.4f %s" $check $slack [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
      incr missing
      set missed [expr {$missed + $slack}]
    }
  }
  set worst [lindex $ends 0]
  set line [format "%-6s %-6s %-6s %10.4f %8d %10.3f  %s <- %s" \
    $::env(TIMING_MODE) $::env(TIMING_CORNER) $check [get_property $worst slack] $missing $missed \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
  puts $summary $line
  puts "timing: $line"
  set worst_slack($check) [get_property $worst slack]
}
puts $summary "unannotated drivers: $unannotated, none with a load"
close $summary
close $endpoints

# A stage that must meet hold, such as the ECO's result, names its floor.
if {[info exists ::env(TIMING_HOLD_FLOOR)] && $::env(TIMING_HOLD_FLOOR) ne ""} {
  if {$worst_slack(hold) < $::env(TIMING_HOLD_FLOOR)} {
    error [format "timing: hold misses by %.4f ns in %s at the %s corner, see %s/hold.rpt" \
      [expr {$::env(TIMING_HOLD_FLOOR) - $worst_slack(hold)}] $::env(TIMING_MODE) $::env(TIMING_CORNER) $reports]
  }
}
