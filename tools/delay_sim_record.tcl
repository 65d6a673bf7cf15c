#!/usr/bin/env tclsh
# ============================================================================
# delay_sim_record.tcl : SDF annotation and violations of a poppy run
# ============================================================================

# Usage: delay_sim_record.tcl SIM_LOG VIOLATION_REPORT
#
# Prints, for the check to judge:
#   sdf FILE cells MATCHED TOTAL paths APPLIED TOTAL wires APPLIED TOTAL
#       unresolved N checks APPLIED TOTAL errors N skipped N clamped N
#       infeasible N partial N bare N default N
#   step_ps N
#   violations N
#   violation TIME_NS INSTANCE CELL CHECK LIMIT_NS SHORT_NS
# and exits 1 on a log or report that it cannot read.

if {[llength $argv] != 2} {
  puts stderr "usage: delay_sim_record.tcl SIM_LOG VIOLATION_REPORT"
  exit 2
}
lassign $argv log_file report_file

proc fail {message} {
  puts "record: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# One summary line for each -sdf file, in the simulator's words
set sdf_pattern [join {
  {^\[sdf\] (\S+) \((\w+), scope (\S+)\): }
  {cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); }
  {IOPATH (\d+) \((\d+) applied\); }
  {INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); }
  {TIMINGCHECK (\d+) \((\d+) applied\); }
  {empty selected delval components (\d+); negative delays clamped (\d+); }
  {skipped constructs (\d+); parse errors (\d+); }
  {NTC \([^)]*\) \d+ delayed nets shifted on \d+ instances \(max \d+ ticks\), }
  {\d+ check offsets \(\d+ looser than their own limit from sharing\), (\d+) infeasible}
  {(?:; coverage: \d+ of \d+ annotatable instances fully annotated }
  {\((\d+) partial, (\d+) not, (\d+) path rows at default\))?$}
} ""]

# The coverage clause stands only where some instance or path row was left
# at the model's values.

if {[catch {open $log_file} source]} {
  fail "no simulation log $log_file"
}
set annotated 0
set tchk_unit ""
while {[gets $source line] >= 0} {
  if {[string match {\[sdf\]*} $line]} {
    if {![regexp $sdf_pattern $line -> file mtm scope matched cells missing mismatched \
            paths paths_applied wires wires_applied unresolved checks checks_applied \
            empty clamped skipped errors infeasible partial bare default]} {
      fail "unparsed annotation line: $line"
    }
    foreach count {partial bare default} {
      if {[set $count] eq ""} {
        set $count 0
      }
    }
    if {$missing + $mismatched + $matched != $cells} {
      fail "cell counts do not add up: $line"
    }
    puts "sdf $file scope $scope cells $matched $cells paths $paths_applied $paths\
          wires $wires_applied $wires unresolved $unresolved checks $checks_applied $checks\
          errors $errors skipped $skipped clamped $clamped infeasible $infeasible\
          partial $partial bare $bare default $default"
    incr annotated
  } elseif {[regexp {^\[tchk\] timing checks \(report-only, unit (\d+)ps\): (\d+) violation} $line -> unit count]} {
    set tchk_unit $unit
    set tchk_count $count
  }
}
close $source

if {$annotated == 0} {
  fail "no SDF annotation in $log_file"
}
if {$tchk_unit eq ""} {
  fail "no timing-check summary in $log_file"
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# Tab-separated, one row a violation, times in the unit of the summary line
if {[catch {open $report_file} source]} {
  fail "no violation report $report_file"
}
if {[gets $source header] < 0 ||
    $header ne "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"} {
  fail "violation report $report_file has no header"
}
set rows {}
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    fail "unparsed violation row: $line"
  }
  lassign $fields time instance cell check reference event limit short
  set scale [expr {$tchk_unit / 1000.0}]
  lappend rows [format "violation %.3f %s %s %s %.3f %.3f" [expr {$time * $scale}] \
                  $instance $cell $check [expr {$limit * $scale}] [expr {$short * $scale}]]
}
close $source

if {[llength $rows] != $tchk_count} {
  fail "the report holds [llength $rows] violations, the summary $tchk_count"
}
puts "step_ps $tchk_unit"
puts "violations [llength $rows]"
foreach row $rows {
  puts $row
}
