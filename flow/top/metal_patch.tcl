# ============================================================================
# metal_patch.tcl : revision of the top level, rewired in metal
# ============================================================================

# The wrapper's value comes from the RTL. Each bit whose net is on the
# other tie of its pair than the value asks is moved to the right one.
set file [open rtl/lib/revision_ties.sv]
set source [read $file]
close $file
if {![regexp {VALUE\s*=\s*4'd(\d+)} $source -> revision_value]} {
  error "eco: no revision value in rtl/lib/revision_ties.sv"
}

set block [ord::get_db_block]
for {set bit 0} {$bit < 4} {incr bit} {
  set high "u_revision.g_bit\[$bit\].u_high"
  set low  "u_revision.g_bit\[$bit\].u_low"
  set wanted [expr {($revision_value >> $bit) & 1}]
  set driver [expr {$wanted ? $high : $low}]
  set other  [expr {$wanted ? $low : $high}]
  set loads 0
  foreach iterm [[[[$block findInst $driver] findITerm [expr {$wanted ? "L_HI" : "L_LO"}]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    eco_swap_outputs $driver $other
    puts "ECO: revision bit $bit moved to $driver"
  }
}
