# ============================================================================
# clock_levels.tcl : clock arrival, skew and insertion across levels
# ============================================================================

# Sourced by flat_timing.tcl in its flat session, after the timing above.
# It uses that script's banks, mode, corner, clocks, report and crossing.

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Window about a level's mean register clock for registers on its port
# paths (sign-off's rule): 2% of the period or 300 ps, whichever is larger,
# and 3% or 500 ps for macro clock pins.
proc register_window {clock} {
    expr {max(0.02 * [get_property [get_clocks $clock] period], 0.300)}
}
proc macro_window {clock} {
    expr {max(0.03 * [get_property [get_clocks $clock] period], 0.500)}
}

# The bank's root clock gate takes its enable (wake) by 5.0 ns after the
# mean register clock. At 1.44 ns of tree below the gate the enable must
# arrive by 5.4 ns, so the tree below the gate may grow by 0.4 ns at most.
set root_gate_limit 1.84

# Each level was signed off with its own tree. Flat, its registers may
# spread by that level's own skew figure and the hold uncertainty (50 ps)
# more, since a wider spread is one that its sign-off did not see.
set hold_uncertainty 0.050

proc own_skew {path} {
    if {![file isfile $path]} {
        return ""
    }
    if {![regexp {"clock_skew_ns":\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)} [read [open $path]] -> figure]} {
        return ""
    }
    return $figure
}
set own_skew_top  [own_skew [setting LEVELS_TOP_SIGNOFF]]
set own_skew_bank [own_skew [setting LEVELS_BANK_SIGNOFF]]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Arrival of the active edge at each register and macro clock pin, midway
# between early and late, from the clock's own edge. Clock gates are left
# out, as in sign-off. A register whose clock is inverted on its way is
# triggered by the other transition at its pin, so the transition whose
# arrival lies nearest the source edge is taken.
set macro_cells [setting LEVELS_MACRO_CELLS]
set sinks {}
set clock_pin {}
set clock_faults {}
foreach clock {clk_core hclk tck} {
    set waveform [lmap edge [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $edge }]
    foreach {option offset} [list -rise_clock [lindex $waveform 0] -fall_clock [lindex $waveform 1]] {
        foreach pin [all_registers $option $clock -clock_pins -edge_triggered] {
            set inst [get_cells -of_objects $pin]
            set gate 0
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $output]} { set gate 1 }
            }
            if {$gate} continue
            set best ""
            foreach edge {rise fall} {
                set early [get_property $pin arrival_min_$edge]
                set late  [get_property $pin arrival_max_$edge]
                if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} continue
                set early [expr {$early - $offset}]
                set late  [expr {$late - $offset}]
                if {$best eq "" || abs($late) < abs([lindex $best 1])} {
                    set best [list $early $late]
                }
            }
            if {$best eq ""} {
                lappend clock_faults "no $clock arrival at [get_full_name $pin]"
                continue
            }
            set name  [get_full_name $pin]
            set level top
            regexp {^(u_bank\d+)/} $name -> level
            set kind register
            foreach pattern $macro_cells {
                if {[string match $pattern [get_property $inst ref_name]]} { set kind macro }
            }
            dict set sinks $clock $name [list $level $kind {*}$best]
            if {$clock eq "clk_core"} {
                dict set clock_pin [get_full_name $inst] $name
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Figures by level
# ----------------------------------------------------------------------------

# {count early late mean skew} of a list of {early late}
proc spread {arrivals} {
    if {![llength $arrivals]} { return {} }
    set middles [lmap pair $arrivals { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
    list [llength $arrivals] \
         [tcl::mathfunc::min {*}[lmap pair $arrivals { lindex $pair 0 }]] \
         [tcl::mathfunc::max {*}[lmap pair $arrivals { lindex $pair 1 }]] \
         [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
         [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
}

proc middle {clock pin} {
    lassign [dict get $::sinks $clock $pin] level kind early late
    expr {($early + $late) / 2.0}
}

set figures {}
set means {}
dict for {clock members} $sinks {
    set grouped {}
    dict for {name data} $members {
        lassign $data level kind early late
        dict lappend grouped "$level $kind" [list $early $late]
    }
    foreach key [lsort -dictionary [dict keys $grouped]] {
        set figure [spread [dict get $grouped $key]]
        dict set figures "$clock $key" $figure
        if {[lindex $key 1] eq "register"} {
            dict set means $clock [lindex $key 0] [lindex $figure 3]
        }
    }
}
if {![dict exists $means clk_core top]} {
    lappend clock_faults "no top register on clk_core"
}
foreach bank $banks {
    if {![dict exists $means clk_core $bank]} {
        lappend clock_faults "no $bank register on clk_core"
    }
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------

# Worst setup path to each endpoint that a bank port lies on. A path that
# starts or ends at a top port is left out, since it has one register only.
set pairs {}
foreach end [find_timing_paths -through $crossing -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set from [get_cells -quiet -of_objects [get_property $end startpoint]]
    set to   [get_cells -quiet -of_objects [get_property $end endpoint]]
    if {$from eq "" || $to eq ""} continue
    set from [get_full_name $from]
    set to   [get_full_name $to]
    if {![dict exists $clock_pin $from] || ![dict exists $clock_pin $to]} continue
    set from [dict get $clock_pin $from]
    set to   [dict get $clock_pin $to]
    dict set pairs "$from $to" [expr {[middle clk_core $to] - [middle clk_core $from]}]
}

set window       [register_window clk_core]
set pair_limit   [expr {2 * $window}]
set off_window   {}
set worst_pair   ""
set worst_skew   0.0
set boundary     {}
dict for {pair skew} $pairs {
    lassign $pair from to
    dict set boundary $from 1
    dict set boundary $to 1
    if {abs($skew) > abs($worst_skew) || $worst_pair eq ""} {
        set worst_skew $skew
        set worst_pair $pair
    }
}
set boundary_offset {}
foreach pin [dict keys $boundary] {
    lassign [dict get $sinks clk_core $pin] level kind
    if {![dict exists $means clk_core $level]} continue
    set offset [expr {[middle clk_core $pin] - [dict get $means clk_core $level]}]
    if {![dict exists $boundary_offset $level] || abs($offset) > abs([lindex [dict get $boundary_offset $level] 0])} {
        dict set boundary_offset $level [list $offset $pin]
    }
    if {abs($offset) > $window} {
        lappend off_window $pin
    }
}
if {![dict size $pairs]} {
    lappend clock_faults "no register pair on a boundary path"
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# The root gate is the clock gate that the bank's clock pin drives.
set roots {}
foreach bank $banks {
    set gate ""
    foreach load [leaf_loads [inner_net [get_pins $bank/clk]]] {
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate $load }
        }
    }
    if {$gate eq ""} {
        lappend clock_faults "$bank: no clock gate on its clock pin"
        continue
    }
    set pin_time [expr {([get_property $gate arrival_min_rise] + [get_property $gate arrival_max_rise]) / 2.0}]
    if {[dict exists $means clk_core $bank]} {
        dict set roots $bank [list [get_full_name $gate] $pin_time [expr {[dict get $means clk_core $bank] - $pin_time}]]
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set clock_rows {}
proc check {name figure limit relation} {
    set met [expr {$relation eq "abs" ? abs($figure) <= $limit : $figure <= $limit}]
    lappend ::clock_rows [list $name $figure $limit [expr {$met ? "met" : "MISSED"}]]
    if {!$met} {
        lappend ::clock_faults [format "%s %.3f ns over %.3f ns" $name $figure $limit]
    }
}

set top_mean [expr {[dict exists $means clk_core top] ? [dict get $means clk_core top] : 0.0}]
foreach bank $banks {
    if {[dict exists $means clk_core $bank]} {
        check "$bank mean less top mean" [expr {[dict get $means clk_core $bank] - $top_mean}] $window abs
    }
    if {[dict exists $roots $bank]} {
        check "$bank tree below root gate" [lindex [dict get $roots $bank] 2] $root_gate_limit max
    }
    if {[dict exists $figures "clk_core $bank macro"] && [dict exists $means clk_core $bank]} {
        set worst 0.0
        dict for {name data} [dict get $sinks clk_core] {
            lassign $data level kind
            if {$level ne $bank || $kind ne "macro"} continue
            set offset [expr {[middle clk_core $name] - [dict get $means clk_core $bank]}]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        check "$bank SRAM clock from bank mean" $worst [macro_window clk_core] abs
    }
}
foreach level [concat top $banks] {
    set own [expr {$level eq "top" ? $own_skew_top : $own_skew_bank}]
    set source [expr {$level eq "top" ? [setting LEVELS_TOP_SIGNOFF] : [setting LEVELS_BANK_SIGNOFF]}]
    if {$own eq ""} {
        lappend clock_faults "$level: no clock_skew_ns in $source"
        continue
    }
    if {[dict exists $figures "clk_core $level register"]} {
        check "$level register skew" [lindex [dict get $figures "clk_core $level register"] 4] [expr {$own + $hold_uncertainty}] max
    }
}
dict for {level data} $boundary_offset {
    check "$level boundary register from mean" [lindex $data 0] $window abs
}
if {$worst_pair ne ""} {
    check "boundary pair skew" $worst_skew $pair_limit abs
}
foreach clock {hclk tck} {
    if {![dict exists $means $clock top]} {
        lappend clock_faults "no register on $clock"
        continue
    }
    set worst 0.0
    dict for {name data} [dict get $sinks $clock] {
        set offset [expr {[middle $clock $name] - [dict get $means $clock top]}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    check "$clock register from mean" $worst [register_window $clock] abs
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Clock arrival across the levels, $mode $corner"
lappend lines [format "  %-8s %-8s %-9s %6s %9s %9s %9s %9s" clock level kind pins "min (ns)" "max (ns)" "mean (ns)" "skew (ns)"]
dict for {key figure} $figures {
    lassign $key clock level kind
    lassign $figure count early late mean skew
    lappend lines [format "  %-8s %-8s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock $level $kind $count $early $late $mean $skew]
}
lappend lines ""
lappend lines [format "  %-8s %-44s %9s %9s" bank "root gate clock pin" "at (ns)" "below (ns)"]
dict for {bank data} $roots {
    lassign $data gate pin_time below
    lappend lines [format "  %-8s %-44s %9.3f %9.3f" $bank $gate $pin_time $below]
}
lappend lines ""
lappend lines [format "  %-24s %d pairs, %d registers, %d outside the window" "boundary paths" [dict size $pairs] [dict size $boundary] [llength $off_window]]
if {$worst_pair ne ""} {
    lappend lines [format "  %-24s %s to %s" "worst pair" {*}$worst_pair]
}
lappend lines ""
lappend lines [format "  %-40s %9s %9s  %s" check "figure" "limit" ""]
foreach row $clock_rows {
    lassign $row name figure limit verdict
    lappend lines [format "  %-40s %9.3f %9.3f  %s" $name $figure $limit $verdict]
}
if {$clocks eq "ideal"} {
    set clock_faults [linsert $clock_faults 0 "the top's clock is ideal, so these are trial figures"]
}
if {[llength $clock_faults] > 10} {
    set more [expr {[llength $clock_faults] - 10}]
    set clock_faults [lrange $clock_faults 0 9]
    lappend clock_faults "$more more in clock_levels.rpt"
}
if {[llength $clock_faults]} {
    lappend lines "FAIL: clock levels $mode $corner: [join $clock_faults {, }]"
} else {
    lappend lines "PASS: clock levels $mode $corner"
}

set file [open $report/clock_levels.rpt w]
puts $file [join $lines \n]
close $file
puts ""
puts [join $lines \n]
puts ""
