# ============================================================================
# revision.tcl : revision tie cells of the final top
# ============================================================================

source checks/verdicts.tcl

set design_file [setting REVISION_DB]
set rtl_file    [setting REVISION_RTL]
set case        [expr {[info exists ::env(REVISION_CASE)] ? $::env(REVISION_CASE) : ""}]

foreach file [list $design_file $rtl_file] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# Value that the RTL sets
set stream [open $rtl_file]
set text [read $stream]
close $stream
if {![regexp {localparam\s+logic\s+\[3:0\]\s+VALUE\s*=\s*4'd(\d+)\s*;} $text -> expected]} {
    puts "FAIL: $rtl_file holds no revision value"
    exit 1
}

read_db $design_file
set block [ord::get_db_block]

# A bad input for the check itself is an edit of the layout, made here.
if {$case ne ""} {
    puts "Applying $case"
    source $case
}

# Loads of an output pin's net, the pin itself left out
proc loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# ----------------------------------------------------------------------------
# Cells, places and the wired value
# ----------------------------------------------------------------------------

set value 0
set rows {}
set xs {}
foreach bit {0 1 2 3} {
    set wired {}
    foreach kind {u_high u_low} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
        set name "u_revision.g_bit\\\[$bit\\\].$kind"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            verdict "bit $bit $kind" 1 "the cell is missing"
            continue
        }
        set found [[$inst getMaster] getName]
        set status [$inst getPlacementStatus]
        verdict "bit $bit $kind" [expr {$found ne $master || $status ni {FIRM LOCKED}}] "$found, $status"
        lappend rows [lindex [$inst getLocation] 1]
        lappend xs [lindex [$inst getLocation] 0]
        if {[loads [$inst findITerm $pin]] > 0} {
            lappend wired $kind
        }
    }
    verdict "bit $bit wiring" [expr {[llength $wired] != 1}] "loads on [expr {[llength $wired] ? [join $wired { and }] : {neither cell}}]"
    if {$wired eq "u_high"} {
        set value [expr {$value | (1 << $bit)}]
    }
}

set span [expr {[ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]}]
verdict "row" [expr {[llength [lsort -unique $rows]] != 1 || $span > 20.0}] \
    [format "%d rows, %.2f um from the first cell to the last" [llength [lsort -unique $rows]] $span]
verdict "value" [expr {$value != $expected}] "wired $value, RTL $expected"

if {$failures} {
    puts "FAIL: revision: $failures items failed"
    exit 1
}
puts "All revision items pass: revision $value"
