#!/usr/bin/env tclsh
# ============================================================================
# gate_delays_annotation.tcl : SDF annotation of one gate-level run
# ============================================================================

# Usage: gate_delays_annotation.tcl RECORD min|max
#
# Prints a line for each SDF file of one run and exits 1 unless each was
# applied in full. An unreadable record or SDF fails too.

if {[llength $argv] != 2} {
  puts stderr "usage: gate_delays_annotation.tcl RECORD min|max"
  exit 2
}
lassign $argv record_file mtm
if {$mtm ni {min max}} {
  puts "annotation: unknown value selection '$mtm'"
  exit 1
}

proc fail {message} {
  puts "  annotation: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# sdf FILE scope S cells MATCHED TOTAL paths APPLIED TOTAL wires APPLIED TOTAL
#     unresolved N checks APPLIED TOTAL errors N skipped N clamped N
#     infeasible N partial N bare N default N
# step_ps N
set keys {scope 1 cells 2 paths 2 wires 2 unresolved 1 checks 2 errors 1 skipped 1
          clamped 1 infeasible 1 partial 1 bare 1 default 1}
if {[catch {open $record_file} source]} {
  fail "no record $record_file"
}
set files {}
set step_ps ""
while {[gets $source line] >= 0} {
  if {[lindex $line 0] eq "step_ps" && [llength $line] == 2} {
    set step_ps [lindex $line 1]
    continue
  }
  if {[lindex $line 0] ne "sdf"} continue
  set words [lrange $line 2 end]
  set entry [dict create file [lindex $line 1]]
  foreach {key count} $keys {
    if {[lindex $words 0] ne $key} {
      fail "unparsed record line: $line"
    }
    dict set entry $key [lrange $words 1 $count]
    set words [lrange $words [expr {$count + 1}] end]
  }
  if {[llength $words]} {
    fail "unparsed record line: $line"
  }
  lappend files $entry
}
close $source
if {[llength $files] == 0} {
  fail "no SDF annotation in $record_file"
}
if {![string is integer -strict $step_ps] || $step_ps <= 0} {
  fail "no time step in $record_file"
}

# ----------------------------------------------------------------------------
# Port wires under half a step
# ----------------------------------------------------------------------------

# The simulator applies a wire to a port of the file's scope to the whole
# port, and leaves out a port whose every bit has a delay under half its
# time step. Such a delay rounds to no step, so exactly the rows of those
# ports may stay out: a dict of port name to row count.
proc zero_ports {file mtm step_ps} {
  if {[catch {open $file} source]} {
    fail "no SDF $file"
  }
  set rows [dict create]
  set moving [dict create]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$} $line -> from to values]} continue
    if {[string first / $to] >= 0} continue
    set port [regsub {\[[0-9]+\]$} $to ""]
    dict incr rows $port
    foreach {-> inside} [regexp -all -inline {\(([^()]*)\)} $values] {
      set triple [split $inside :]
      set value [lindex $triple [expr {$mtm eq "min" ? 0 : [llength $triple] - 1}]]
      if {$value eq ""} continue
      if {![string is double -strict $value]} {
        fail "unparsed wire row in $file: $line"
      }
      if {round(abs($value) * 1000.0 / $step_ps) != 0} {
        dict set moving $port 1
      }
    }
  }
  close $source
  set zero [dict create]
  dict for {port count} $rows {
    if {![dict exists $moving $port]} {
      dict set zero $port $count
    }
  }
  return $zero
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

# A file whose scope holds the scopes of later files (the top, with the
# banks) counts their instances as not annotated when it is applied.
proc leaf_complete {entry} {
  expr {[dict get $entry partial] == 0 && [dict get $entry bare] == 0 && [dict get $entry default] == 0}
}

set bad 0
foreach entry $files {
  set file  [dict get $entry file]
  set scope [dict get $entry scope]
  set faults {}
  foreach key {cells paths checks} {
    lassign [dict get $entry $key] done total
    if {$done != $total} {
      lappend faults "$key [expr {$total - $done}] of $total not applied"
    }
  }
  foreach key {unresolved errors skipped} {
    if {[dict get $entry $key] != 0} {
      lappend faults "$key [dict get $entry $key]"
    }
  }

  set zero [zero_ports $file $mtm $step_ps]
  set zero_rows 0
  dict for {port count} $zero {
    incr zero_rows $count
  }
  lassign [dict get $entry wires] applied wires
  if {$wires - $applied != $zero_rows} {
    lappend faults "wires [expr {$wires - $applied}] of $wires not applied, where $zero_rows rows of ports under half a step may stay out"
  }

  set inner {}
  foreach other $files {
    if {[string match "$scope.*" [dict get $other scope]]} {
      lappend inner $other
    }
  }
  if {[llength $inner] == 0} {
    if {![leaf_complete $entry]} {
      lappend faults "instances annotated in part [dict get $entry partial], not at all [dict get $entry bare], path rows at the model's values [dict get $entry default]"
    }
  } else {
    set expected 0
    foreach other $inner {
      incr expected [expr {[lindex [dict get $other cells] 0] - 1}]
      if {![leaf_complete $other]} {
        lappend faults "inner file [dict get $other file] not annotated in full"
      }
    }
    if {[dict get $entry partial] != 0 || [dict get $entry bare] != $expected} {
      lappend faults "instances annotated in part [dict get $entry partial], not at all [dict get $entry bare], where the [llength $inner] inner files hold $expected"
    }
  }

  set zero_note ""
  if {$zero_rows} {
    set zero_note ", $zero_rows rows left out on [dict size $zero] ports under half a step of $step_ps ps ([join [lsort [dict keys $zero]] { }])"
  }
  puts [format "  annotation %s: cells %s, paths %s, wires %s%s, checks %s, negative limits infeasible %s" \
          $file [join [dict get $entry cells] /] [join [dict get $entry paths] /] \
          [join [dict get $entry wires] /] $zero_note [join [dict get $entry checks] /] \
          [dict get $entry infeasible]]
  if {[llength $faults]} {
    puts "  not all of $file was applied: [join $faults {; }]"
    set bad 1
  }
}
exit $bad
