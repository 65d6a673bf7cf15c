# ============================================================================
# abstract.tcl : abstract view of the bank
# ============================================================================

source flow/bank/setup.tcl
set stage  [environment ABSTRACT_STAGE 3_place]
set folder [environment ABSTRACT_FOLDER $build]
file mkdir $folder
open_stage $stage

# Every used layer is blocked whole over the bank, so the top level routes
# to the pins on the north edge and joins the supply straps from above.
write_abstract_lef -bloat_occupied_layers $folder/dcache_bank.lef

# The blockages come out bloated past the outline and cover the pins on the
# edge, so that the top's router finds no access to them. They are cut back
# to the outline.
set lef_file [open $folder/dcache_bank.lef r]
set lef_text [read $lef_file]
close $lef_file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> bank_width bank_height]} {
    error "abstract: no SIZE in the abstract"
}
set clipped {}
set in_obs 0
set cut 0
foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> lead x0 y0 x1 y1 tail]} {
        set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
                      [expr {min($x1, $bank_width)}] [expr {min($y1, $bank_height)}]]
        if {$box ne [list $x0 $y0 $x1 $y1]} { incr cut }
        set line "$lead[join [lmap value $box { format %.3f $value }] { }]$tail"
    }
    lappend clipped $line
}
set lef_file [open $folder/dcache_bank.lef w]
puts -nonewline $lef_file [join $clipped "\n"]
close $lef_file
puts "abstract: $cut blockages cut back to the outline"
