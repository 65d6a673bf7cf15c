# ============================================================================
# flat_timing.tcl : timing of the top with its banks flat
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc fail {message} {
    if {[info exists ::title]} {
        puts "FAIL: $::title: $message"
    } else {
        puts "FAIL: $message"
    }
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return $path
}

set view    [setting LEVELS_VIEW]
set mode    [setting LEVELS_MODE]
set corner  [setting LEVELS_CORNER]
set clocks  [setting LEVELS_TOP_CLOCK]
set report  [setting LEVELS_REPORT]
set banks   {u_bank0 u_bank1 u_bank2 u_bank3}
set title   "$view $mode $corner"

if {$view ni {flat liberty}} {
    fail "LEVELS_VIEW is $view, not flat or liberty"
}
if {$clocks ni {propagated ideal}} {
    fail "LEVELS_TOP_CLOCK is $clocks, not propagated or ideal"
}
file mkdir $report

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach library [setting LEVELS_LIBS] {
    read_liberty [need_file $library]
}
read_verilog [need_file [setting LEVELS_TOP_NETLIST]]
if {$view eq "flat"} {
    read_verilog [need_file [setting LEVELS_BANK_NETLIST]]
} else {
    read_liberty [need_file [setting LEVELS_BANK_LIB]]
}
link_design dcache -hier
foreach bank $banks {
    set cell [get_cells -quiet $bank]
    if {[llength $cell] != 1} {
        fail "the top netlist has no instance $bank"
    }
    if {[get_property $cell is_hierarchical] != ($view eq "flat")} {
        fail "$bank is not linked to the bank's [expr {$view eq "flat" ? "netlist" : "timing view"}]"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each bank copy reads the bank's own file under its instance. A file that
# the reader rejects fails the run.
if {[catch {read_spef [need_file [setting LEVELS_TOP_SPEF]]} message]} {
    fail "top parasitics not read: $message"
}
if {$view eq "flat"} {
    set bank_spef [need_file [setting LEVELS_BANK_SPEF]]
    foreach bank $banks {
        if {[catch {read_spef -path $bank $bank_spef} message]} {
            fail "$bank parasitics not read: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With the top's tree built, the port budgets count from the mean register
# clock, as in sign-off.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [need_file [setting LEVELS_SDC]]
set_propagated_clock [all_clocks]

# Inner net of a module pin, and the leaf pins that load a net
proc inner_net {pin} {
    get_nets [get_full_name $pin]
}

proc leaf_loads {net} {
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] is_hierarchical]} {
            lappend found {*}[leaf_loads [inner_net $load]]
        } else {
            lappend found $load
        }
    }
    return $found
}

# The placed top has no clock tree yet. Its clock wires and clock cells are
# then given zero delay and a 100 ps slew, so that every top register and
# every bank clock pin sees the ideal edge, as the bank's timing view
# assumes, while each bank's own tree is timed from its clock pin.
set ideal_pins 0
if {$clocks eq "ideal"} {
    set wires {}
    set cells {}
    set queue [get_ports {clk_core hclk tck}]
    while {[llength $queue]} {
        set pin   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [leaf_loads [get_nets -of_objects $pin]] {
            lappend wires $pin $load
            set inst [get_cells -of_objects $load]
            if {[string match u_bank*/* [get_full_name $inst]]} continue
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    lappend cells $load $output
                    lappend queue $output
                }
            }
        }
    }
    foreach {from to} $wires {
        set_assigned_delay -net -from $from -to $to 0.0
    }
    foreach {from to} $cells {
        set_assigned_delay -cell -from $from -to $to 0.0
    }
    set_assigned_transition 0.1 [lsort -unique [lmap {from to} $wires { set to }]]
    set ideal_pins [expr {[llength $wires] / 2}]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A net without parasitics fails unless it has no load or holds a constant
# (tie cells and their repair buffers, unused inputs).
proc excused {net} {
    set pins [get_pins -quiet -of_objects $net]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        return 1
    }
    foreach pin $pins {
        if {![catch {sta::pin_sim_logic_value $pin} value] && $value in {0 1}} {
            return 1
        }
    }
    return 0
}

# The timer counts a net across a bank's edge as annotated when either
# side is, so each file's own nets are also held against its level's nets.
proc spef_nets {path} {
    set names {}
    set index {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*(\d+)\s+(\S+)$} $line -> number name]} {
            dict set index $number [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[string index $name 0] eq "*" && [dict exists $index [string range $name 1 end]]} {
                set name [dict get $index [string range $name 1 end]]
            }
            dict set names [string map {\\ ""} $name] 1
        }
    }
    close $file
    return $names
}

proc unannotated_nets {prefix names} {
    set missing {}
    foreach net [get_nets -quiet $prefix*] {
        set name [string range [get_full_name $net] [string length $prefix] end]
        if {[dict exists $names $name]} continue
        if {[excused $net]} {
            incr ::excused
        } else {
            lappend missing [get_full_name $net]
        }
    }
    return $missing
}

set excused 0
set missing [unannotated_nets "" [spef_nets [setting LEVELS_TOP_SPEF]]]
if {$view eq "flat"} {
    set bank_names [spef_nets $bank_spef]
    foreach bank $banks {
        lappend missing {*}[unannotated_nets $bank/ $bank_names]
    }
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the annotation report was not understood"
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![excused $net]} {
        lappend missing "driver $name"
    }
}
set missing [lsort -unique $missing]

# ----------------------------------------------------------------------------
# Boundary pins
# ----------------------------------------------------------------------------

# Each bank port is held for its timing at a leaf pin that only paths
# through the port reach: inside the bank for an input, on the top side for
# an output. Through the timing view the port is the macro pin itself.
proc boundary_pins {bank port} {
    set pin [get_pins $bank/$port]
    if {$::view eq "liberty"} {
        return $pin
    }
    set inner [inner_net $pin]
    if {[get_property $pin direction] eq "input"} {
        return [leaf_loads $inner]
    }
    set outer {}
    foreach load [leaf_loads [get_nets -of_objects $pin]] {
        if {![string match $bank/* [get_full_name $load]]} {
            lappend outer $load
        }
    }
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
        lappend outer $port
    }
    return $outer
}

# Port budgets of the bank, for the mode, from its sign-off configuration.
# Only the keys below are read, and an entry that carries another key fails.
proc read_budgets {path} {
    set entries {}
    set inside 0
    foreach line [split [read [open $path]] "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[string match {\[*} $line]} {
            if {$inside} { lappend entries $entry }
            set inside [expr {$line eq {[[timing.port]]}}]
            set entry {}
            continue
        }
        if {!$inside} continue
        if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
            fail "$path: line '$line' not understood"
        }
        if {$key ni {name modes input_ns output_ns input_pct output_pct}} {
            fail "$path: key $key of a port budget not understood"
        }
        dict set entry $key [regexp -all -inline {[^\[\]",\s]+} $value]
    }
    if {$inside} { lappend entries $entry }
    return $entries
}

set budgets [read_budgets [need_file [setting LEVELS_BANK_BUDGETS]]]
set core_period [get_property [get_clocks clk_core] period]

# Budget of a port: the first entry of this mode whose names match it
proc budget_of {port direction} {
    foreach entry $::budgets {
        if {[dict exists $entry modes] && $::mode ni [dict get $entry modes]} continue
        foreach pattern [dict get $entry name] {
            if {[string match $pattern $port]} {
                set side [expr {$direction eq "input" ? "input" : "output"}]
                foreach {key scale} [list ${side}_ns 1.0 ${side}_pct [expr {$::core_period / 100.0}]] {
                    if {[dict exists $entry $key]} {
                        set figure [expr {[lindex [dict get $entry $key] 1] * $scale}]
                        set names [dict get $entry name]
                        set label [lindex $names 0]
                        if {[llength $names] > 1} { append label " +[expr {[llength $names] - 1}]" }
                        return [list "$label $side" $figure]
                    }
                }
            }
        }
    }
    return {}
}

# The bank's clock has no budget. Its arrival is the clock check's.
set master_ports {}
foreach pin [get_pins u_bank0/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port ne "clk"} {
        lappend master_ports $port
    }
}
set group_ports {}
foreach port [lsort -dictionary $master_ports] {
    set direction [get_property [get_pins u_bank0/$port] direction]
    set budget [budget_of $port $direction]
    if {$budget eq ""} {
        fail "bank port $port has no budget in mode $mode"
    }
    lassign $budget group figure
    dict set group_figure $group $figure
    dict set group_direction $group $direction
    dict lappend group_ports $group $port
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc design_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 4 }
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> worst]} {
        fail "worst $side slack not understood: $text"
    }
    with_output_to_variable text { report_tns -$side -digits 4 }
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> total]} {
        fail "$side TNS not understood: $text"
    }
    list $worst $total
}

lassign [design_slack max] setup_wns setup_tns
lassign [design_slack min] hold_wns hold_tns

# Worst slack of a group of bank ports, with the bank and port where it lies
proc group_slack {ports side} {
    set worst ""
    set where "-"
    foreach bank $::banks {
        foreach port $ports {
            foreach pin [boundary_pins $bank $port] {
                set slack [get_property $pin slack_$side]
                if {![string is double -strict $slack] || abs($slack) > 1e20} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set where $bank/$port
                }
            }
        }
    }
    list $worst $where
}

# The budgets count from the bank's mean register clock. Flat, that is the
# mean arrival at the bank's registers; through the timing view, which puts
# them at its clock pin, it is the arrival at that pin.
proc middle_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set reference {}
foreach bank $banks {
    if {$view eq "liberty"} {
        dict set reference $bank [middle_arrival [get_pins $bank/clk]]
        continue
    }
    set times {}
    foreach pin [all_registers -rise_clock clk_core -clock_pins -edge_triggered] {
        if {[string match $bank/* [get_full_name $pin]]} {
            lappend times [middle_arrival $pin]
        }
    }
    if {![llength $times]} {
        fail "$bank has no register on clk_core"
    }
    dict set reference $bank [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Latest data at a group's boundary pins from the bank's mean register
# clock. An input has the top's share of the period, which the budget
# bounds. An output leaves the top what the period, less the setup
# uncertainty, has after it, and the budget is what the top needs.
set uncertainty [setting LEVELS_SETUP_UNCERTAINTY]
proc group_arrival {ports direction} {
    set latest ""
    foreach bank $::banks {
        foreach port $ports {
            foreach pin [boundary_pins $bank $port] {
                foreach edge {rise fall} {
                    set time [get_property $pin arrival_max_$edge]
                    if {![string is double -strict $time] || abs($time) > 1e20} continue
                    set time [expr {$time - [dict get $::reference $bank]}]
                    if {$latest eq "" || $time > $latest} { set latest $time }
                }
            }
        }
    }
    if {$latest eq "" || $direction eq "input"} {
        return $latest
    }
    expr {$::core_period - $::uncertainty - $latest}
}

set rows {}
dict for {group ports} $group_ports {
    lassign [group_slack $ports max] setup setup_at
    lassign [group_slack $ports min] hold hold_at
    set direction [dict get $group_direction $group]
    lappend rows [list $group $direction [dict get $group_figure $group] $setup $setup_at $hold $hold_at \
                      [group_arrival $ports $direction]]
}

set table [open $report/boundary.tsv w]
foreach row $rows {
    puts $table [join $row \t]
}
close $table

# Worst paths across the boundary, in and out of the banks
set crossing {}
foreach bank $banks {
    foreach port $master_ports {
        lappend crossing {*}[boundary_pins $bank $port]
    }
}
with_output_to_variable paths {
    report_checks -path_delay max -through $crossing -group_path_count 10 -format full_clock_expanded -digits 3
    report_checks -path_delay min -through $crossing -group_path_count 10 -format full_clock_expanded -digits 3
}
set file [open $report/paths.rpt w]
puts $file $paths
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc show {value} {
    if {$value eq ""} { return "-" }
    format %.3f $value
}

puts "Timing of dcache, $title"
puts [format "  %-34s %s" "top clock" [expr {$clocks eq "ideal" ? "ideal, $ideal_pins clock pins at zero delay" : "propagated"}]]
puts [format "  %-34s %d" "drivers without parasitics" $unannotated]
puts [format "  %-34s %d" "nets unloaded or constant" $excused]
puts [format "  %-34s %d" "loaded nets without parasitics" [llength $missing]]
puts [format "  %-34s %d" "drivers with parasitics in part" $partial]
puts [format "  %-34s %10.3f ns" "setup WNS" $setup_wns]
puts [format "  %-34s %10.3f ns" "setup TNS" $setup_tns]
puts [format "  %-34s %10.3f ns" "hold WNS" $hold_wns]
puts [format "  %-34s %10.3f ns" "hold TNS" $hold_tns]
puts ""
puts [format "  %-22s %7s %7s %8s %-26s %8s %-26s" "Bank ports" "budget" "top" "setup" "at" "hold" "at"]
foreach row $rows {
    lassign $row group direction figure setup setup_at hold hold_at share
    puts [format "  %-22s %7.2f %7s %8s %-26s %8s %-26s" $group $figure [show $share] [show $setup] $setup_at [show $hold] $hold_at]
}

# The flat view is compared, port group by port group, with the top timed
# through the bank's timing view in its own session.
if {$view eq "flat"} {
    set view_result [need_file [setting LEVELS_LIBERTY_RESULT]]
    set seen {}
    foreach line [split [string trim [read [open $view_result]]] "\n"] {
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            fail "$view_result: line '$line' not understood"
        }
        dict set seen [lindex $fields 0] [lrange $fields 3 7]
    }
    puts ""
    puts [format "  %-22s %8s %8s %7s %8s %8s %7s %7s %7s" "Flat against view" "setup" "view" "diff" "hold" "view" "diff" "top" "view"]
    foreach row $rows {
        lassign $row group direction figure setup setup_at hold hold_at share
        if {![dict exists $seen $group]} {
            fail "$view_result has no row for $group"
        }
        lassign [dict get $seen $group] view_setup - view_hold - view_share
        set setup_diff [expr {$setup ne "" && $view_setup ne "" ? [format %.3f [expr {$setup - $view_setup}]] : "-"}]
        set hold_diff  [expr {$hold ne "" && $view_hold ne "" ? [format %.3f [expr {$hold - $view_hold}]] : "-"}]
        puts [format "  %-22s %8s %8s %7s %8s %8s %7s %7s %7s" $group [show $setup] [show $view_setup] $setup_diff [show $hold] [show $view_hold] $hold_diff [show $share] [show $view_share]]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival across the levels
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
    source [file join [file dirname [info script]] clock_levels.tcl]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {[llength $missing]} {
    set file [open $report/unannotated.txt w]
    puts $file [join $missing \n]
    close $file
    lappend faults "[llength $missing] loaded nets without parasitics (unannotated.txt)"
}
if {$partial > 0} {
    lappend faults "$partial drivers with parasitics in part"
}
if {$view eq "flat"} {
    if {$setup_wns < 0} { lappend faults [format "setup WNS %.3f ns" $setup_wns] }
    if {$hold_wns < 0}  { lappend faults [format "hold WNS %.3f ns" $hold_wns] }
    if {$clocks eq "ideal"} {
        lappend faults "the top's clock is ideal, so these are trial figures"
    }
}
if {[llength $faults]} {
    puts "FAIL: $title: [join $faults {, }]"
    exit 1
}
puts "PASS: $title"
exit 0
