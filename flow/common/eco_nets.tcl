# ============================================================================
# eco_nets.tcl : wires of the nets that a repair touched
# ============================================================================

# Master and place of every cell, by name
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Destroys the wire of every signal net on a cell that was added, sized or
# moved since the states were taken, so that the router routes those nets
# again and keeps every other wire. Returns the counts of such cells and
# nets.
proc unroute_changed_nets {before} {
  set changed_nets [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
  list $changed [dict size $changed_nets]
}
