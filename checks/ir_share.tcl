# ============================================================================
# ir_share.tcl : static IR drop of both levels added per rail
# ============================================================================

package require json

proc fail {text} {
    puts "FAIL: IR share: $text"
    exit 1
}

if {[llength $argv] != 5} {
    fail "usage: ir_share.tcl LIMIT TOP TOP_REPORT BANK BANK_REPORT"
}
lassign $argv limit top top_report bank bank_report

# ----------------------------------------------------------------------------
# Drop per rail at each level
# ----------------------------------------------------------------------------

# The sign-off report gives one ir item per supply net, named drop/NET,
# whose text opens with the drop in percent of the supply.
proc drops {level file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set stream [open $file]
    if {[catch {json::json2dict [read $stream]} report]} {
        close $stream
        fail "$file cannot be read: $report"
    }
    close $stream
    if {![dict exists $report name] || [dict get $report name] ne $level} {
        fail "$file is not a report of $level"
    }
    if {![dict exists $report checks ir items]} {
        fail "$file has no ir check"
    }
    set result {}
    foreach item [dict get $report checks ir items] {
        if {![dict exists $item name] || ![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
            continue
        }
        if {![dict exists $item text] || ![regexp {^\s*([0-9.eE+-]+)\s*%} [dict get $item text] -> percent] ||
            ![string is double -strict $percent]} {
            fail "$file: the drop of $rail cannot be read"
        }
        dict set result $rail $percent
    }
    if {[dict size $result] == 0} {
        fail "$file gives no drop per rail"
    }
    return $result
}

set top_drops  [drops $top $top_report]
set bank_drops [drops $bank $bank_report]

set rails [lsort -unique [concat [dict keys $top_drops] [dict keys $bank_drops]]]
foreach rail $rails {
    foreach level [list $top $bank] drops [list $top_drops $bank_drops] {
        if {![dict exists $drops $rail]} {
            fail "rail $rail has no drop at $level"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Static IR drop at full-load power, in percent of the supply"
puts [format "  %-8s %12s %12s %8s %8s" rail $top $bank sum limit]
set misses {}
set worst_rail ""
set worst 0.0
foreach rail $rails {
    set sum [expr {[dict get $top_drops $rail] + [dict get $bank_drops $rail]}]
    puts [format "  %-8s %11.3f%% %11.3f%% %7.3f%% %7s%%" $rail \
              [dict get $top_drops $rail] [dict get $bank_drops $rail] $sum $limit]
    if {$sum > $limit} {
        lappend misses [format "%s %.3f%%" $rail $sum]
    }
    if {$worst_rail eq "" || $sum > $worst} {
        set worst_rail $rail
        set worst $sum
    }
}
if {[llength $misses] > 0} {
    fail "[join $misses {, }] over $limit%"
}
puts [format "PASS: IR share: worst rail %s at %.3f%% (at most %s%%)" $worst_rail $worst $limit]
exit 0
