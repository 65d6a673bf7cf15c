# ============================================================================
# power_table.tcl : power per workload, level and part as a table
# ============================================================================

proc fail {text} {
    puts "FAIL: power table: $text"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: power_table.tcl RUN IDLE_LIMIT QUARTER_LIMIT RESULT..."
}
lassign $argv run idle_limit quarter_limit
set limits [dict create full_load "" quarter_load "at most $quarter_limit%" idle "at most $idle_limit%"]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set results {}
foreach file [lrange $argv 3 end] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set stream [open $file]
    set figures {}
    set parts   {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^level_part_mw\s+(\S+)\s+cells\s+(\S+)\s+sram\s+(\S+)\s+clock\s+(\S+)\s*$} $line \
                 -> level cells sram clock]} {
            dict set parts $level [list $cells $sram $clock]
        } elseif {[regexp {^(\w+)\s+(\S+)\s*$} $line -> key value]} {
            dict set figures $key $value
        }
    }
    close $stream
    foreach key {workload corner parasitics total_mw} {
        if {![dict exists $figures $key]} {
            fail "$file gives no $key"
        }
    }
    if {[dict size $parts] == 0} {
        fail "$file gives no power by level"
    }
    set level_sum 0.0
    dict for {level values} $parts {
        foreach value $values {
            if {![string is double -strict $value]} {
                fail "$file: $level has a part that is not a number"
            }
            set level_sum [expr {$level_sum + $value}]
        }
    }
    set total [dict get $figures total_mw]
    if {abs($level_sum - $total) > 1e-3 * max(1.0, $total)} {
        fail [format "%s: the levels' parts add up to %.3f mW, the total is %.3f mW" $file $level_sum $total]
    }
    dict set figures parts $parts
    dict set results "[dict get $figures workload] [dict get $figures corner]" $figures
}

if {![dict exists $results "full_load typical"]} {
    fail "no full-load result at the typical corner"
}
set full [dict get $results "full_load typical" total_mw]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The banks are one partition, so the table gives their mean, and the
# spread of the four follows the table.
set rows {}
set spreads {}
set estimated {}
foreach name {"full_load typical" "quarter_load typical" "idle typical" "full_load slow"} {
    if {![dict exists $results $name]} {
        continue
    }
    lassign $name workload corner
    set figures [dict get $results $name]
    set parts   [dict get $figures parts]
    if {[dict get $figures parasitics] ne "extracted"} {
        lappend estimated $name
    }
    set bank_sum {0.0 0.0 0.0}
    set bank_totals {}
    set banks 0
    set top_parts {}
    dict for {level values} $parts {
        if {[string match u_bank* $level]} {
            set bank_sum [lmap a $bank_sum b $values {expr {$a + $b}}]
            lappend bank_totals [expr [join $values +]]
            incr banks
        } else {
            set top_parts $values
        }
    }
    if {$banks == 0 || $top_parts eq ""} {
        fail "$name has no bank or no top level"
    }
    set bank_mean [lmap a $bank_sum {expr {$a / $banks}}]
    set block [lmap a $top_parts b $bank_sum {expr {$a + $b}}]
    set share [expr {$corner eq "typical" ? [format "%.1f%%" [expr {100.0 * [dict get $figures total_mw] / $full}]] : ""}]
    set limit [expr {$corner eq "typical" ? [dict get $limits $workload] : ""}]
    foreach {level values row_share row_limit} [list "top level" $top_parts "" "" \
                                                     "bank, mean of $banks" $bank_mean "" "" \
                                                     "block" $block $share $limit] {
        lassign $values cells sram clock
        lappend rows [list $workload $corner $level [format %.3f $cells] [format %.3f $sram] \
                          [format %.3f $clock] [format %.3f [expr {$cells + $sram + $clock}]] \
                          $row_share $row_limit $run]
    }
    lappend spreads [format "%s, %s corner: banks %.3f to %.3f mW" $workload $corner \
                         [tcl::mathfunc::min {*}$bank_totals] [tcl::mathfunc::max {*}$bank_totals]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set heading {Workload Corner Level "Cells mW" "SRAMs mW" "Clock tree mW" "Total mW" "Share" "Limit" "Run"}
set widths [lmap title $heading {string length $title}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc ruler {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}
proc line_of {widths cells} {
    set text {}
    foreach width $widths cell $cells {
        lappend text [format "%-*s" $width $cell]
    }
    return [string trimright [join $text "  "]]
}

puts ".. table:: Power per workload, level and part"
puts ""
puts "   [ruler $widths]"
puts "   [line_of $widths $heading]"
puts "   [ruler $widths]"
foreach row $rows {
    puts "   [line_of $widths $row]"
}
puts "   [ruler $widths]"
puts ""
foreach spread $spreads {
    puts $spread
}
if {[llength $estimated] > 0} {
    fail "the top's parasitics are estimated, not extracted, in [join $estimated {, }]"
}
exit 0
