# ============================================================================
# gate_delays_cell_dropped.tcl : bank SDF without one flop's cell entry
# ============================================================================

# The entry of the first scan flop in the file is left out whole, so that
# flop keeps its model's delays and checks. Every entry in the file still
# matches a cell, so the run must fail on the coverage of its instances.

set source [open $::env(CASE_SDF)]
set target [open $::env(CASE_OUT) w]
set block {}
set dropped ""
while {[gets $source line] >= 0} {
  if {$line eq " (CELL"} {
    set block [list $line]
    continue
  }
  if {[llength $block]} {
    lappend block $line
    if {$line ne " )"} continue
    set text [join $block \n]
    set block {}
    if {$dropped eq "" && [regexp {\(CELLTYPE "sg13g2_sdfrbpq_1"\)} $text] &&
        [regexp {\(INSTANCE (\S+)\)} $text -> dropped]} {
      continue
    }
    puts $target $text
    continue
  }
  puts $target $line
}
close $source
close $target

if {$dropped eq ""} {
  error "gate_delays_cell_dropped: no scan flop entry found"
}
puts "CASE [string map {\\ {}} $dropped]: its entry left out"
puts "CASE_FAULT not at all 1"
