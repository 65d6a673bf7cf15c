# ============================================================================
# gate_delays_sram_row_edgeless.tcl : bank SDF with an SRAM hold row in the
# timer's form without a data edge
# ============================================================================

# The first tag SRAM's two hold rows of its read enable, one for each data
# edge, become one row without an edge, as the timer writes a check whose
# two edges have one value. The models hold a check for each edge and the
# simulator leaves such a row unapplied, so the run must fail on the
# annotation of its checks.

set instance {u_tag0\.u_macro}
set source [open $::env(CASE_SDF)]
set target [open $::env(CASE_OUT) w]
set current ""
set joined 0
set value ""
while {[gets $source line] >= 0} {
  regexp {^\s*\(INSTANCE (\S*)\)} $line -> current
  if {$current eq $instance &&
      [regexp {^(\s*)\(HOLD \((pos|neg)edge A_REN\) (\(COND A_MEN \(posedge A_CLK\)\)) \(([^()]*)\)\)$} $line -> indent edge clock value]} {
    if {$edge eq "pos"} {
      set first $value
      continue
    }
    puts $target "${indent}(HOLD (COND A_MEN A_REN) $clock ($value))"
    incr joined
    continue
  }
  puts $target $line
}
close $source
close $target

if {$joined != 1} {
  error "gate_delays_sram_row_edgeless: $joined hold row pairs of A_REN found at $instance, expected 1"
}
puts "CASE u_tag0.u_macro: hold rows of A_REN ($first and $value ns) written as one row without an edge"
puts "CASE_FAULT checks 1 of"
