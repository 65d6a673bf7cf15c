#!/usr/bin/env tclsh
# ============================================================================
# gate_delays_blocks.tcl : top wires into each bank, folded into its SDF
# ============================================================================

# Usage: gate_delays_blocks.tcl TOP_SDF BLOCK_SDF OUT_PREFIX INSTANCE...
#
# The simulator places a wire's delay at the cell pin that it reaches, and
# a bank's pins belong to no cell, so the top's wires into them would be
# lost. Each such wire is taken out of the top's file and added to every
# wire that leaves the same pin inside that instance's copy of the bank's
# file. Writes OUT_PREFIX.sdf (the top) and OUT_PREFIX_INSTANCE.sdf.

if {[llength $argv] < 4} {
  puts stderr "usage: gate_delays_blocks.tcl TOP_SDF BLOCK_SDF OUT_PREFIX INSTANCE..."
  exit 2
}
set argv [lassign $argv top_sdf block_sdf prefix]
set instances $argv

set wire_pattern {^(\s*\(INTERCONNECT )(\S+) (\S+) (.*)\)$}

# Values of a row as a list of triples, {} for an empty one
proc triples {text} {
  set result {}
  foreach {-> inside} [regexp -all -inline {\(([^()]*)\)} $text] {
    if {[string trim $inside] eq ""} {
      lappend result {}
    } else {
      lappend result [split $inside :]
    }
  }
  return $result
}

proc sum {left right} {
  set result {}
  foreach a $left b $right {
    if {$a eq "" || $b eq ""} {
      lappend result $a
    } else {
      lappend result [format %.4f [expr {$a + $b}]]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

set source [open $top_sdf]
set target [open $prefix.sdf w]
set moved [dict create]
foreach instance $instances {
  dict set moved $instance [dict create]
}
while {[gets $source line] >= 0} {
  if {[regexp $wire_pattern $line -> head from to values] &&
      [regexp {^([^/]+)/(.+)$} $to -> instance pin] && $instance in $instances} {
    if {[dict exists $moved $instance $pin]} {
      puts "blocks: two top wires into $to"
      exit 1
    }
    dict set moved $instance $pin [triples $values]
    continue
  }
  puts $target $line
}
close $source
close $target

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

set file [open $block_sdf]
set block [split [string trimright [read $file] \n] \n]
close $file

foreach instance $instances {
  set wires [dict get $moved $instance]
  set reached [dict create]
  set target [open ${prefix}_$instance.sdf w]
  foreach line $block {
    if {[regexp $wire_pattern $line -> head from to values] && [dict exists $wires $from]} {
      set outside [dict get $wires $from]
      set inside  [triples $values]
      set text {}
      set index 0
      foreach group $inside {
        set extra [lindex $outside [expr {min($index, [llength $outside] - 1)}]]
        set added [sum $group $extra]
        lappend text "([join $added :])"
        incr index
      }
      set line "$head$from $to [join $text { }])"
      dict incr reached $from
    }
    puts $target $line
  }
  close $target

  set lost {}
  dict for {pin values} $wires {
    if {![dict exists $reached $pin]} {
      lappend lost $pin
    }
  }
  if {[llength $lost]} {
    puts "blocks: [llength $lost] top wires into $instance reach no wire inside it, such as [lindex $lost 0]"
    exit 1
  }
  set rows 0
  dict for {pin count} $reached {
    incr rows $count
  }
  puts "blocks: $instance, [dict size $wires] top wires added to $rows of its own"
}
