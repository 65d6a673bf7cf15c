# ============================================================================
# gate_delays_clock_late.tcl : bank SDF with one scan flop clocked late
# ============================================================================

# The first scan flop, by name, whose scan data comes from another flop
# gets a clock wire longer by its hold slack in shift plus CASE_MARGIN, so
# that its scan data changes inside its setup and hold window. The slack is
# timed on the level's own SDF, so the simulation sees the same figure.

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CASE_NETLIST)
link_design dcache_bank
read_sdf $::env(CASE_SDF_TIMED)

create_clock -name clk -period 40.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Capture flop
# ----------------------------------------------------------------------------

set names {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*"] {
  lappend names [get_full_name $cell]
}

set capture ""
foreach name [lsort $names] {
  set path [find_timing_paths -path_delay min -to [get_pins $name/SCD]]
  if {$path eq ""} continue
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {[string match */Q $start] && $slack > 0.0 && $slack < 5.0} {
    set capture $name
    break
  }
}
if {$capture eq ""} {
  error "gate_delays_clock_late: no scan flop fed by another flop"
}
set late [expr {$slack + $::env(CASE_MARGIN)}]

# ----------------------------------------------------------------------------
# Bad copy
# ----------------------------------------------------------------------------

# SDF names escape every character but letters, digits and underscores.
set escaped [regsub -all {[^A-Za-z0-9_]} $capture {\\&}]
set source [open $::env(CASE_SDF)]
set target [open $::env(CASE_OUT) w]
set moved 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*\(INTERCONNECT \S+ )(\S+)(.*)$} $line -> head sink values] && $sink eq "$escaped/CLK"} {
    set longer ""
    while {[regexp -indices {[0-9]+\.[0-9]+} $values span]} {
      lassign $span first last
      append longer [string range $values 0 [expr {$first - 1}]]
      append longer [format %.4f [expr {[string range $values $first $last] + $late}]]
      set values [string range $values [expr {$last + 1}] end]
    }
    set line "$head$sink$longer$values"
    incr moved
  }
  puts $target $line
}
close $source
close $target

if {$moved != 1} {
  error "gate_delays_clock_late: $moved clock wires of $capture found, expected 1"
}
puts [format "CASE %s: hold slack %.4f ns in shift from %s, clock wire %.4f ns longer" \
        $capture $slack $start $late]
