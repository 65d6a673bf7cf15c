# ============================================================================
# power_shares.tcl : idle and quarter-load power against full load
# ============================================================================

proc fail {text} {
    puts "FAIL: power shares: $text"
    exit 1
}

if {[llength $argv] != 5} {
    fail "usage: power_shares.tcl IDLE_LIMIT QUARTER_LIMIT FULL QUARTER IDLE"
}
lassign $argv idle_limit quarter_limit

# ----------------------------------------------------------------------------
# Results of the three workloads
# ----------------------------------------------------------------------------

set parts {total_mw sram_mw cells_mw clock_mw}
foreach file [lrange $argv 2 end] expected {full_load quarter_load idle} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set stream [open $file]
    set figures {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\w+)\s+(.*\S)\s*$} $line -> key value] && ![string match level_* $key]} {
            dict set figures $key $value
        }
    }
    close $stream
    foreach key [concat workload parasitics window_ns $parts] {
        if {![dict exists $figures $key]} {
            fail "$file gives no $key"
        }
    }
    if {[dict get $figures workload] ne $expected} {
        fail "$file holds [dict get $figures workload], not $expected"
    }
    if {[dict exists $figures corner] && [dict get $figures corner] ne "typical"} {
        fail "$file is at the [dict get $figures corner] corner, not the typical one"
    }
    foreach key $parts {
        if {![string is double -strict [dict get $figures $key]]} {
            fail "$file: $key is not a number"
        }
    }
    dict set result $expected $figures
}

set full [dict get $result full_load total_mw]
if {$full <= 0.0} {
    fail "full-load power is $full mW"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Power of the block at the typical corner, SRAMs and cells together"
puts [format "  %-14s %9s %9s %9s %9s %8s %8s" workload "total mW" "SRAMs" cells clock share limit]
foreach workload {full_load quarter_load idle} limit [list "" $quarter_limit $idle_limit] {
    set figures [dict get $result $workload]
    set share [expr {100.0 * [dict get $figures total_mw] / $full}]
    dict set shares $workload $share
    puts [format "  %-14s %9.3f %9.3f %9.3f %9.3f %7.1f%% %8s" $workload \
              [dict get $figures total_mw] [dict get $figures sram_mw] \
              [dict get $figures cells_mw] [dict get $figures clock_mw] $share \
              [expr {$limit eq "" ? "" : "$limit%"}]]
}

set misses {}
if {[dict get $shares idle] > $idle_limit} {
    lappend misses [format "idle %.1f%% is over %s%%" [dict get $shares idle] $idle_limit]
}
if {[dict get $shares quarter_load] > $quarter_limit} {
    lappend misses [format "quarter load %.1f%% is over %s%%" [dict get $shares quarter_load] $quarter_limit]
}
set estimated {}
foreach workload {full_load quarter_load idle} {
    if {[dict get $result $workload parasitics] ne "extracted"} {
        lappend estimated $workload
    }
}

set summary [format "idle %.1f%% (at most %s%%), quarter load %.1f%% (at most %s%%)" \
                 [dict get $shares idle] $idle_limit [dict get $shares quarter_load] $quarter_limit]
if {[llength $misses] > 0} {
    fail "[join $misses {, }]"
}
if {[llength $estimated] > 0} {
    fail "$summary, but the top's parasitics are estimated from its placement, not extracted"
}
puts "PASS: power shares: $summary"
exit 0
