# ============================================================================
# power.tcl : power of one workload on the final netlists
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return $path
}

proc fail {text} {
    puts "POWER FAIL: $text"
    exit 1
}

set workload    [setting POWER_WORKLOAD]
set corner_name [setting POWER_CORNER]
set top         [setting POWER_TOP]
set bank        [setting POWER_BANK]
set banks       [setting POWER_BANK_INSTANCES]
set result      [setting POWER_RESULT]
set from_ns     [setting POWER_FROM_NS]
set to_ns       [setting POWER_TO_NS]

# ----------------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------------

proc milliwatts {watts} {
    return [expr {1000.0 * $watts}]
}

proc lines_of {file} {
    set stream [open [input $file]]
    set text [read $stream]
    close $stream
    return [split $text \n]
}

proc figure {lines pattern} {
    foreach line $lines {
        if {[regexp $pattern $line -> value]} {
            return $value
        }
    }
    return ""
}

# The activity counts only from a netlist run that passed the bench and
# reached the same window as the RTL run.
set status [string trim [lindex [lines_of [setting POWER_SIM_STATUS]] 0]]
set run    [lines_of [setting POWER_SIM_LOG]]
set rtl    [lines_of [setting POWER_RTL_LOG]]
if {$status ne "0"} {
    fail "the netlist run of $workload ended with status $status"
}
if {[lsearch -exact $run "BENCH PASS"] < 0 || [lsearch -glob $run "*BENCH FAIL*"] >= 0} {
    fail "the netlist run of $workload did not pass the bench"
}
set rtl_start [figure $rtl {^FIGURE window_start_ns (\S+)$}]
set run_start [figure $run {^FIGURE window_start_ns (\S+)$}]
if {$rtl_start eq "" || $run_start eq "" || abs($rtl_start - $run_start) > 0.001} {
    fail "the netlist run's window starts at '$run_start' ns, the RTL run's at '$rtl_start' ns"
}
set opened [figure $run {^POWER window_from_ns (\S+)$}]
set closed [figure $run {^POWER window_to_ns (\S+)$}]
set edges  [figure $run {^POWER clk_core_edges (\d+)$}]
if {$opened eq "" || $closed eq "" || abs($opened - $from_ns) > 0.001 || abs($closed - $to_ns) > 0.001} {
    fail "the dump ran from '$opened' to '$closed' ns, not $from_ns to $to_ns ns"
}
if {$edges ne [setting POWER_CYCLES]} {
    fail "the dump holds '$edges' clk_core edges, not [setting POWER_CYCLES]"
}
puts [format "POWER %s: netlist run passed, activity from %.1f to %.1f ns (%d clk_core cycles)" \
          $workload $from_ns $to_ns $edges]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [setting POWER_LIBS] {
    read_liberty [input $lib]
}
read_verilog [input [setting POWER_BANK_NETLIST]]
read_verilog [input [setting POWER_TOP_NETLIST]]
link_design $top

foreach instance $banks {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $bank} {
        fail "$top has no instance $instance of $bank"
    }
}

set ::SIGNOFF_MODE [setting POWER_MODE]
read_sdc [input [setting POWER_SDC]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef [input [setting POWER_TOP_SPEF]]
foreach instance $banks {
    read_spef -path $instance [input [setting POWER_BANK_SPEF]]
}

# A report's list of pins, one a line after its count line
proc listed {command file} {
    {*}$command > $file
    set stream [open [input $file]]
    set pins {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^ (\S+)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $stream
    return $pins
}

# Every driver with a load must have parasitics. A driver whose net reaches
# no other pin (an unused SRAM output, say) has no wire to annotate.
set missing {}
foreach name [listed {report_parasitic_annotation -report_unannotated} $result.parasitics] {
    set pin   [get_pins -quiet $name]
    set loads {}
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
    } else {
        set port  [get_ports -quiet $name]
        if {[llength $port] == 1} {
            set net [get_nets -quiet -of_objects $port]
            if {[llength $net] == 1} {
                set loads [get_pins -quiet -of_objects $net]
            }
        }
    }
    if {[llength $loads] > 0} {
        lappend missing $name
    }
}
# The placement estimate leaves out some nets of the placed top, which then
# count their pin loads alone. Such a trial is never passed by the shares.
if {[llength $missing] > 0} {
    puts "  no parasitics: [lrange $missing 0 9]"
    if {[setting POWER_TOP_PARASITICS] eq "extracted"} {
        fail "[llength $missing] drivers with loads have no parasitics"
    }
    puts "POWER $workload: [llength $missing] drivers with loads have no estimated parasitics and count their pin loads alone"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set vcd [input [setting POWER_VCD]]

# The dump's own time step, from its header
set stream [open $vcd]
set header ""
while {[gets $stream line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header $line " "
}
close $stream
if {![regexp {\$timescale\s+([0-9]+)\s*([munpf]?s)\s+\$end} $header -> step unit]} {
    fail "$vcd has no timescale"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin   [expr {round($from_ns / $step_ns)}]
set end     [expr {round($to_ns / $step_ns)}]

# The dump is switched off at the window end, and its closing values are
# unknown, so the window's end is read as the last step.
read_vcd -scope [setting POWER_SCOPE] -begin_time $begin -end_time [expr {$end - 1}] $vcd

set unannotated [listed {report_activity_annotation -report_unannotated} $result.activity]
if {[llength $unannotated] > 0} {
    puts "  no activity: [lrange $unannotated 0 9]"
    fail "[llength $unannotated] pins have no activity from $vcd"
}
set annotated [figure [lines_of $result.activity] {^vcd\s+(\d+)$}]
if {$annotated eq "" || $annotated == 0} {
    fail "no pin has activity from $vcd"
}
puts "POWER $workload: all $annotated pins have activity from the dump, SRAM pins included"

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

set report $result.groups
report_power -digits 6 > $report
set groups {}
foreach line [lines_of $report] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
        dict set groups $group total $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group total] || ![string is double -strict [dict get $groups $group total]]} {
        fail "the power report has no group $group"
    }
}

# ----------------------------------------------------------------------------
# SRAM clock arcs
# ----------------------------------------------------------------------------

# The SRAMs' Liberty gives each clock pin an access energy under a when
# condition of its enable, write and read pins. The power engine weighs
# these by the product of the pins' high times, as if the pins were
# independent, which the enable and read of one access are not. The clock
# arcs are therefore taken out of its figure and replaced by the accesses
# that the simulation counted at each clock edge, at the Liberty's energy.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] == 0} {
    fail "$top has no SRAMs"
}
set corner [sta::cmd_corner]
proc power_of {cells} {
    set sum {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set sum [lmap a $sum b [sta::instance_power $cell $::corner] {expr {$a + $b}}]
    }
    return $sum
}
set sram_engine [power_of $srams]

set clock_pins [get_pins -of_objects $srams -filter "is_clock"]
set_power_activity -pins $clock_pins -density 0 -duty 0
set sram_without_clock [power_of $srams]
set engine_clock_arcs [expr {[lindex $sram_engine 0] - [lindex $sram_without_clock 0]}]

# Text of the group that opens at the first brace after a place
proc group_at {text start} {
    set open  [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return [string range $text $open $index]
                }
            }
        }
    }
    fail "unbalanced group in a Liberty file"
}

# Access energy in pJ of each SRAM clock pin, by the state of the enable,
# write and read pins of its port: {MEN WEN REN} as a number from 0 to 7.
# Rise and fall energies both count at the rising edge.
proc energies {lib} {
    set text [read [set stream [open $lib]]]
    close $stream
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] ||
        ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
        fail "$lib does not give energy in pF times V squared"
    }
    if {![regexp {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
        fail "$lib has no cell"
    }
    set result {}
    foreach {place} [regexp -all -indices -inline {\ypin\s*\(\s*"?\w*CLK"?\s*\)} $text] {
        regexp {\((?:\s|")*(\w+)} [string range $text {*}$place] -> pin
        set body   [group_at $text [lindex $place 1]]
        set prefix [string range $pin 0 end-3]
        set table  [lrepeat 8 0.0]
        set count  0
        foreach where [regexp -all -indices -inline {internal_power\s*\(\s*\)} $body] {
            set group [group_at $body [lindex $where 1]]
            set when 1
            regexp {when\s*:\s*"([^"]*)"} $group -> when
            set rise ""
            set fall ""
            regexp {rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)} $group -> rise
            regexp {fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)} $group -> fall
            if {$rise eq "" || $fall eq ""} {
                fail "$lib: $pin has an internal power group without scalar energies"
            }
            set test [string map [list ${prefix}MEN {$men} ${prefix}WEN {$wen} ${prefix}REN {$ren} & && | ||] $when]
            if {[regexp {[A-Za-z_]{2,}} [string map {{$men} {} {$wen} {} {$ren} {}} $test]]} {
                fail "$lib: $pin has a when condition on other pins: $when"
            }
            for {set state 0} {$state < 8} {incr state} {
                set men [expr {($state >> 2) & 1}]
                set wen [expr {($state >> 1) & 1}]
                set ren [expr {$state & 1}]
                if {[expr $test]} {
                    lset table $state [expr {[lindex $table $state] + $rise + $fall}]
                }
            }
            incr count
        }
        if {$count == 0} {
            fail "$lib: $pin has no internal power"
        }
        dict set result $cell $pin $table
    }
    return $result
}

set energy {}
foreach lib [setting POWER_SRAM_LIBS] {
    set energy [dict merge $energy [energies [input $lib]]]
}
foreach cell [lsort -unique [lmap sram $srams {get_property $sram ref_name}]] {
    if {![dict exists $energy $cell]} {
        fail "no SRAM Liberty gives the clock arcs of $cell"
    }
    foreach pin [dict keys [dict get $energy $cell]] {
        if {[string match *BIST* $pin]} {
            continue
        }
        set read  [lindex [dict get $energy $cell $pin] 5]
        set write [lindex [dict get $energy $cell $pin] 6]
        if {$read <= 0.0 || $write <= 0.0} {
            fail "$cell/$pin has no read or write energy"
        }
        puts [format "POWER %s/%s: read %.2f pJ, write %.2f pJ" $cell $pin $read $write]
    }
}

# Counts from the simulation: one line per SRAM clock pin
set counts {}
foreach line $run {
    if {[regexp {^POWER SRAM (\S+)\.u_power_\w+ (\w+) ((?:\d+ ){8})unknown (\d+)$} $line -> path pin pin_edges unknown]} {
        if {$unknown > 0} {
            fail "$path/$pin saw $unknown clock edges with unknown enables"
        }
        dict set counts $path $pin $pin_edges
    }
}

set scope [string map {/ .} [setting POWER_SCOPE]]
set window_ns   [expr {$to_ns - $from_ns}]
set access_pj   0.0
set access_mw   {}
set read_count  0
foreach cell $srams {
    set name  [get_full_name $cell]
    set path  "$scope.[string map {/ .} $name]"
    set model [get_property $cell ref_name]
    set sum   0.0
    foreach pin [dict keys [dict get $energy $model]] {
        if {![dict exists $counts $path $pin]} {
            fail "the simulation counted no clock edges at $name/$pin"
        }
        foreach count [dict get $counts $path $pin] pj [dict get $energy $model $pin] {
            set sum [expr {$sum + $count * $pj}]
        }
        incr read_count [lindex [dict get $counts $path $pin] 5]
    }
    set access_pj [expr {$access_pj + $sum}]
    dict set access_mw $name [expr {$sum / $window_ns}]
}
if {[dict size $counts] != [llength $srams]} {
    fail "the simulation counted [dict size $counts] SRAMs, the netlist has [llength $srams]"
}

# ----------------------------------------------------------------------------
# Power by level and part
# ----------------------------------------------------------------------------

# Cell power of each level with the SRAM clock arcs still at zero, from
# one report each. A call per cell is far too slow at this size.
proc level_power {cells file} {
    report_power -instances $cells -digits 6 > $file
    set sum 0.0
    set count 0
    foreach line [lines_of $file] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name] &&
            [string is double -strict $total]} {
            set sum [expr {$sum + $total}]
            incr count
        }
    }
    if {$count != [llength $cells]} {
        fail "$file lists $count of [llength $cells] cells"
    }
    return [milliwatts $sum]
}

# Clock tree cells: every output in the clock network. The power engine's
# Clock group also takes the cells without an output (fill, tap and decap
# cells, leakage alone), which are counted here with the other cells.
proc clock_split {cells} {
    set clocked {}
    set other   {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[sta::is_clock $pin]} {
            dict set clocked $cell 1
        } else {
            dict set other $cell 1
        }
    }
    set tree  {}
    set bare  {}
    set rest  {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $other $name]} {
            lappend rest $cell
        } elseif {[dict exists $clocked $name]} {
            lappend tree $cell
        } else {
            lappend bare $cell
        }
    }
    return [list $tree $bare $rest]
}

# Power of a part of a level, zero for an empty part
proc part_power {cells file} {
    if {[llength $cells] == 0} {
        return 0.0
    }
    return [level_power $cells $file]
}

# Each level apart: SRAMs, clock tree cells, and the other cells
proc level_split {level cells} {
    global result srams_of by_part
    set sram_names {}
    foreach sram $srams_of($level) {
        dict set sram_names [get_full_name $sram] 1
    }
    set logic {}
    foreach cell $cells {
        if {![dict exists $sram_names [get_full_name $cell]]} {
            lappend logic $cell
        }
    }
    lassign [clock_split $logic] tree bare rest
    set bare_mw [part_power $bare $result.$level.bare]
    dict set by_part $level sram  [part_power $srams_of($level) $result.$level.srams]
    dict set by_part $level clock [part_power $tree $result.$level.clock]
    dict set by_part $level cells [expr {[part_power $rest $result.$level.cells] + $bare_mw}]
    dict set by_part $level bare  $bare_mw
    dict set by_part $level clock_cells [llength $tree]
    dict set by_part $level bare_cells  [llength $bare]
}

set top_cells [get_cells -filter "is_hierarchical == false" *]
set srams_of($top) {}
foreach instance $banks {
    set srams_of($instance) {}
}
foreach sram $srams {
    lappend srams_of([lindex [split [get_full_name $sram] /] 0]) $sram
}
level_split $top $top_cells
foreach instance $banks {
    level_split $instance [get_cells $instance/*]
}
dict for {name mw} $access_mw {
    set level [lindex [split $name /] 0]
    dict set by_part $level sram [expr {[dict get $by_part $level sram] + $mw}]
}
set by_level {}
dict for {level parts} $by_part {
    dict set by_level $level [expr {[dict get $parts cells] + [dict get $parts sram] + [dict get $parts clock]}]
}

set sequential    [milliwatts [dict get $groups Sequential total]]
set combinational [milliwatts [dict get $groups Combinational total]]
set clock         [milliwatts [dict get $groups Clock total]]
set macro         [milliwatts [dict get $groups Macro total]]
set pad           [milliwatts [dict get $groups Pad total]]
set sram_engine_mw [milliwatts [lindex $sram_engine 3]]
set sram_mw [expr {[milliwatts [lindex $sram_without_clock 3]] + $access_pj / $window_ns}]

# Every macro of the design is an SRAM, so the macro group holds them alone.
if {abs($macro - $sram_engine_mw) > 1e-4 * max(1.0, $macro)} {
    fail [format "the macro group (%.3f mW) is not the SRAMs' power (%.3f mW)" $macro $sram_engine_mw]
}
set total [expr {$sequential + $combinational + $clock + $pad + $sram_mw}]
set level_sum 0.0
dict for {level mw} $by_level {
    set level_sum [expr {$level_sum + $mw}]
}
if {abs($level_sum - $total) > 1e-3 * $total} {
    fail [format "the levels add up to %.3f mW, the groups to %.3f mW" $level_sum $total]
}

# The parts of the levels must add up to the engine's own groups, so that
# the split follows the same clock network.
set bare_sum 0.0
dict for {level parts} $by_part {
    set bare_sum [expr {$bare_sum + [dict get $parts bare]}]
}
foreach {part group_mw} [list sram $sram_mw clock [expr {$clock - $bare_sum}] \
                             cells [expr {$sequential + $combinational + $pad + $bare_sum}]] {
    set part_sum 0.0
    dict for {level parts} $by_part {
        set part_sum [expr {$part_sum + [dict get $parts $part]}]
    }
    if {abs($part_sum - $group_mw) > 1e-3 * max(1.0, $group_mw)} {
        fail [format "the levels' %s add up to %.4f mW, the power groups to %.4f mW" $part $part_sum $group_mw]
    }
}

set output [open $result w]
puts $output "workload        $workload"
puts $output "corner          $corner_name"
puts $output "window_ns       [format %.3f $window_ns]"
puts $output "parasitics      [setting POWER_TOP_PARASITICS]"
puts $output "total_mw        [format %.4f $total]"
puts $output "sram_mw         [format %.4f $sram_mw]"
puts $output "cells_mw        [format %.4f [expr {$sequential + $combinational + $bare_sum}]]"
puts $output "clock_mw        [format %.4f [expr {$clock - $bare_sum}]]"
puts $output "bare_cells_mw   [format %.4f $bare_sum]"
puts $output "pad_mw          [format %.4f $pad]"
puts $output "sram_engine_mw  [format %.4f $sram_engine_mw]"
puts $output "sram_reads      $read_count"
dict for {level mw} $by_level {
    puts $output "level_mw        $level [format %.4f $mw]"
}
dict for {level parts} $by_part {
    puts $output [format "level_part_mw   %-8s cells %.4f sram %.4f clock %.4f" $level \
                      [dict get $parts cells] [dict get $parts sram] [dict get $parts clock]]
}
close $output

puts [format "POWER %s, %s corner: %.3f mW over %.1f ns (SRAMs %.3f, cells %.3f, clock %.3f)" \
          $workload $corner_name $total $window_ns $sram_mw [expr {$sequential + $combinational + $bare_sum}] \
          [expr {$clock - $bare_sum}]]
dict for {level parts} $by_part {
    puts [format "POWER %s %s: cells %.3f, SRAMs %.3f, clock tree %.3f mW (%d clock tree cells; %d cells without an output, %.4f mW, counted with the cells)" \
              $workload $level [dict get $parts cells] [dict get $parts sram] [dict get $parts clock] \
              [dict get $parts clock_cells] [dict get $parts bare_cells] [dict get $parts bare]]
}
puts [format "POWER %s: SRAM clock arcs %.3f mW from the counted accesses, %.3f mW by the power engine" \
          $workload [expr {$access_pj / $window_ns}] [milliwatts $engine_clock_arcs]]
exit 0
