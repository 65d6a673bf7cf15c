# ============================================================================
# eco_clock.tcl : register clock arrivals of a routed bank
# ============================================================================

source flow/bank/setup.tcl

set corner [environment CLOCK_CORNER slow]
if {$corner eq "slow"} {
    set libraries $slow_libs
} elseif {$corner eq "fast"} {
    set libraries $fast_libs
} else {
    error "clock: unknown corner '$corner'"
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $build/6_final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
read_spef $build/extract/6_final_$corner.spef

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at the clock pin of every scan flop, in ns. Flops
# that the cell list of the release lacks are listed one by one as well.
set base_cells [dict create]
set base_file [environment CLOCK_BASE_CELLS ""]
if {$base_file ne ""} {
    set file [open $base_file]
    while {[gets $file line] >= 0} {
        dict set base_cells [lindex [regexp -inline {\S+$} $line] 0] 1
    }
    close $file
}
set arrivals {}
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {$base_file ne "" && ![dict exists $base_cells [$inst getName]]} {
        lappend lines [format "%.4f %s" $arrival [$inst getName]]
    }
}
set arrivals [lsort -real $arrivals]
set low  [lindex $arrivals 0]
set high [lindex $arrivals end]
set summary [format "Clock arrivals, %s corner: %d flops, %.4f to %.4f ns, spread %.4f ns, mean %.4f ns, %d new" \
    $corner [llength $arrivals] $low $high [expr {$high - $low}] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $lines]]
puts $summary

set file [open [environment CLOCK_REPORT $build/reports/clock_arrivals_$corner.txt] w]
puts $file $summary
foreach line [lsort $lines] {
    puts $file $line
}
close $file
