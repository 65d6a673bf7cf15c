# ============================================================================
# gate_delays_wire_to_no_port.tcl : bank SDF with a wire to a port that the
# bank does not have
# ============================================================================

# The first wire to one of the bank's output ports is aimed at a name that
# is no port. The simulator leaves it unapplied, and its delay rounds to a
# whole step, so the run must fail on the annotation of its wires.

set source [open $::env(CASE_SDF)]
set target [open $::env(CASE_OUT) w]
set moved ""
while {[gets $source line] >= 0} {
  if {$moved eq "" && [regexp {^(\s*\(INTERCONNECT \S+ )([^/\s]+)( .*)$} $line -> head port values] &&
      [regexp {\(([0-9.]+):} $values -> first] && $first >= 0.001} {
    set line "${head}no_such_port$values"
    set moved $port
  }
  puts $target $line
}
close $source
close $target

if {$moved eq ""} {
  error "gate_delays_wire_to_no_port: no wire to an output port found"
}
puts "CASE $moved: its first wire aimed at no_such_port"
puts "CASE_FAULT wires 1 of"
