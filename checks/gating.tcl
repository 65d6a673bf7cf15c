# ============================================================================
# gating.tcl : share of flops behind a stage clock gate
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set design [setting GATING_DESIGN]
set top    [setting GATING_TOP]
set limit  [setting GATING_LIMIT]
set spares [setting GATING_SPARES]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![file exists $design]} {
    puts "FAIL: $design is missing"
    exit 1
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [setting GATING_LEFS] {
        read_lef $lef
    }
    read_verilog $design
    link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    puts "FAIL: $design holds no design $top"
    exit 1
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

set gate_cell sg13g2_slgcp_1

# Cells that pass a clock on from pin A, unchanged or inverted
set repeater {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Gates met from a net back to its source, nearest first, and how the walk
# ended: at a port, at other logic, or on an open net. Results are kept per
# net because thousands of flops share a few clock nets.
proc trace {net} {
    if {[info exists ::traced($net)]} {
        return $::traced($net)
    }
    set result [list {} open]
    if {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver ne ""} {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::gate_cell} {
                lassign [trace [[$inst findITerm CLK] getNet]] gates end
                set result [list [linsert $gates 0 [$inst getName]] $end]
            } elseif {[regexp $::repeater $master] && [$inst findITerm A] ne "NULL"} {
                set result [trace [[$inst findITerm A] getNet]]
            } else {
                set result [list {} "logic [$inst getName] ($master)"]
            }
        } elseif {[llength [$net getBTerms]] > 0} {
            set result [list {} "port [[lindex [$net getBTerms] 0] getName]"]
        }
    }
    set ::traced($net) $result
    return $result
}

# A gate that clocks another gate is a root gate. A flop behind root gates
# alone is not counted as gated, because a root gate stops only a whole
# partition.
set gates {}
set roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell} {
        lappend gates $inst
        lassign [trace [[$inst findITerm CLK] getNet]] above
        foreach name $above {
            dict incr roots $name
        }
    }
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Spare flops have their clock tied low and no gate. They are counted
# apart, and the share is given and judged both without and with them.
set flops       0
set spare_flops 0
set any_gate    0
set stage_gate  0
set ungated     {}
set sources     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [string match *gcp_* [$master getName]]} {
        continue
    }
    if {[string match ${spares}* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    lassign [trace [[$inst findITerm CLK] getNet]] path end
    dict incr sources $end
    if {[llength $path] > 0} {
        incr any_gate
    }
    set stage 0
    foreach name $path {
        if {![dict exists $roots $name]} {
            set stage 1
        }
    }
    if {$stage} {
        incr stage_gate
    } else {
        set group [lindex [split [$inst getName] .] 0]
        dict incr ungated $group
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {$flops == 0} {
    puts "FAIL: $top in $design has no flops"
    exit 1
}
set any_share   [expr {100.0 * $any_gate / $flops}]
set stage_share [expr {100.0 * $stage_gate / $flops}]
set spare_share [expr {100.0 * $stage_gate / ($flops + $spare_flops)}]

puts "Clock gating of $top, from $design"
puts [format "  %-44s %7d" "flops" $flops]
puts [format "  %-44s %7d" "spare flops ($spares*)" $spare_flops]
puts [format "  %-44s %7d" "clock gates ($gate_cell)" [llength $gates]]
puts [format "  %-44s %7d  %5.1f%%" "flops behind any gate" $any_gate $any_share]
puts [format "  %-44s %7d  %5.1f%%" "flops behind a stage gate" $stage_gate $stage_share]
puts [format "  %-44s %7d  %5.1f%%" "flops behind a stage gate, spares counted" $stage_gate $spare_share]
foreach name [lsort [dict keys $roots]] {
    puts [format "  %-44s %7d gates below it" "root gate $name" [dict get $roots $name]]
}
foreach end [lsort [dict keys $sources]] {
    puts [format "  %-44s %7d flops" "clock from $end" [dict get $sources $end]]
}
foreach group [lsort [dict keys $ungated]] {
    puts [format "  %-44s %7d flops" "not behind a stage gate: $group" [dict get $ungated $group]]
}

if {$stage_share < $limit || $spare_share < $limit} {
    puts [format "FAIL: clock gating of %s is %.1f%%, and %.1f%% with the spare flops, below %s%%" \
        $top $stage_share $spare_share $limit]
    exit 1
}
puts [format "PASS: clock gating of %s is %.1f%%, and %.1f%% with the spare flops, at least %s%%" \
    $top $stage_share $spare_share $limit]
exit 0
