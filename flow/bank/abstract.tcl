# ============================================================================
# abstract.tcl : abstract view of the bank
# ============================================================================

source flow/bank/setup.tcl
set stage  [environment ABSTRACT_STAGE 3_place]
set folder [environment ABSTRACT_FOLDER $build]
file mkdir $folder
open_stage $stage

# The tool blocks every layer that the bank uses whole, bloated past the
# outline and over the pins on the edge.
write_abstract_lef -bloat_occupied_layers $folder/dcache_bank.lef

# ----------------------------------------------------------------------------
# Blockages at the keep-in line
# ----------------------------------------------------------------------------

# Every bank shape but its pins lies at least the edge clearance inside the
# outline, so each blockage is set back to that line. The top level's
# router keeps its own spacing from the blockage, which then also stands
# for the bank's wires behind it, and reaches the pins over the free edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set keep_in [list \
    [expr {double([$die xMin]) / $dbu + $edge_clearance_um}] \
    [expr {double([$die yMin]) / $dbu + $edge_clearance_um}] \
    [expr {double([$die xMax]) / $dbu - $edge_clearance_um}] \
    [expr {double([$die yMax]) / $dbu - $edge_clearance_um}]]

set lef_file [open $folder/dcache_bank.lef r]
set lef_text [read $lef_file]
close $lef_file

set lines {}
set in_obs 0
set layers {}
foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        lappend lines $line
        continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        foreach layer $layers {
            lappend lines "    LAYER $layer ;"
            lappend lines "     RECT  [join [lmap value $keep_in { format %.3f $value }] { }] ;"
        }
        lappend lines $line
        continue
    }
    if {$in_obs} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer ni $layers} {
            lappend layers $layer
        }
        continue
    }
    lappend lines $line
}
if {![llength $layers]} {
    error "abstract: the written abstract has no blockages"
}

set lef_file [open $folder/dcache_bank.lef w]
puts -nonewline $lef_file [join $lines "\n"]
close $lef_file
puts [format "abstract: blockages on %s, %.2f um inside the outline" [join $layers {, }] $edge_clearance_um]
