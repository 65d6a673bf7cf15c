# ============================================================================
# eco_final.tcl : final ECO database, netlist and change record
# ============================================================================

source flow/bank/setup.tcl
source flow/bank/eco_common.tcl
open_stage_corners 4_repair

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $build/6_final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
report_to final_antennas    {check_antennas}
report_to final_area        {report_design_area}
report_to final_cells       {report_cell_usage}
report_to final_wire_length {report_wire_length -detailed_route -summary}
write_chains $block $scan_chains $build/reports/final_chains.txt

# ----------------------------------------------------------------------------
# Cells against the release
# ----------------------------------------------------------------------------

# Fill is left out: it is placed anew around every change.
set base [dict create]
set file [open [environment ECO_BASE_CELLS $build/reports/base_cells.txt]]
while {[gets $file line] >= 0} {
    regexp {^(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)$} $line -> master x y name
    dict set base $name [list $master $x $y]
}
close $file

set counts [dict create added 0 removed 0 resized 0 moved 0]
set record [open $build/reports/final_changes.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $base $name]} {
        dict incr counts added
        puts $record "added   $master $name"
        continue
    }
    lassign [dict get $base $name] base_master base_x base_y
    if {$base_master ne $master} {
        dict incr counts resized
        puts $record "resized $base_master -> $master $name"
    }
    if {$base_x != $x || $base_y != $y} {
        dict incr counts moved
        puts $record [format "moved   %s %.2f um %s" $master \
            [expr {(abs($base_x - $x) + abs($base_y - $y)) / double($dbu)}] $name]
    }
}
dict for {name entry} $base {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
        puts $record "removed [lindex $entry 0] $name"
    }
}
close $record
puts [format "ECO cells against the release: %d added, %d removed, %d resized, %d moved" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

puts "ECO utilization after: [utilization $block]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The layout tool's own extraction, as the release's final stage writes it,
# which the power check reads with the bench's activity
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
