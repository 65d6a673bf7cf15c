# ============================================================================
# eco_netlist.tcl : new netlist in the routed bank's scan form
# ============================================================================

source flow/bank/setup.tcl
source flow/bank/eco_common.tcl
open_stage netlist

set db    [ord::get_db]
set block [ord::get_db_block]
set base_flops [read_chains [environment ECO_BASE_CHAINS $build/reports/base_chains.txt]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# A flop of the release keeps the cell that it has in the routed bank, its
# size included, so that the update pairs it unchanged. A new flop gets
# its scan twin, and SCD stays open until the layout stage puts it on a
# chain.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $scan_twins $from]} continue
    set name [$inst getName]
    if {[dict exists $base_flops $name]} {
        set twin [$db findMaster [lindex [dict get $base_flops $name] 2]]
    } else {
        set twin [$db findMaster [dict get $scan_twins $from]]
        lappend new_flops $name
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}

set removed_flops {}
dict for {name entry} $base_flops {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_flops $name
    }
}
puts "ECO netlist: [llength $new_flops] new flops, [llength $removed_flops] flops of the release removed"
foreach name $new_flops {
    puts "  new flop $name"
}
foreach name $removed_flops {
    puts "  removed flop $name"
}

# ----------------------------------------------------------------------------
# Chains of the release
# ----------------------------------------------------------------------------

# Each chain keeps the release's order. A removed flop is passed over.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members {}
    dict for {name entry} $base_flops {
        lassign $entry flop_chain position
        if {$flop_chain == $chain && [$block findInst $name] ne "NULL"} {
            lappend members [list $position $name]
        }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source  [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    foreach member [lsort -integer -index 0 $members] {
        set inst [$block findInst [lindex $member 1]]
        [$inst findITerm SCD] connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $source
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied     [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    drop_if_unread $tied
    puts "ECO netlist: chain $chain holds [llength $members] flops of the release"
}

# ----------------------------------------------------------------------------
# Reset multiplexer
# ----------------------------------------------------------------------------

# The release's netlist selects the reset stage's flop or rst_n by
# test_mode and inverts after the multiplexer. Synthesis of a changed RTL
# can build the same function on inverted inputs, and the update then
# took the release's multiplexer for a changed gate and moved about 210
# register reset pins off the release's reset buffers. The multiplexer is
# therefore put back into the release's form.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inverter_of {net source} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        return NULL
    }
    set inst [$driver getInst]
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] ne $source} {
        return NULL
    }
    return $inst
}

set stage_net [$block findNet u_reset_stage.released]
set reset_net [[$block findBTerm rst_n] getNet]
set mode_net  [[$block findBTerm test_mode] getNet]
set multiplexers {}
foreach iterm [$mode_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "S"} {
        lappend multiplexers $inst
    }
}

set reset_form ""
foreach mux $multiplexers {
    set select_low  [[$mux findITerm A0] getNet]
    set select_high [[$mux findITerm A1] getNet]
    if {$select_low eq $stage_net && $select_high eq $reset_net} {
        set reset_form "as in the release"
        break
    }
    set stage_inverter [inverter_of $select_low $stage_net]
    set reset_inverter [inverter_of $select_high $reset_net]
    if {$stage_inverter eq "NULL" || $reset_inverter eq "NULL"} continue

    set inverted [[$mux findITerm X] getNet]
    set selected [odb::dbNet_create $block reset_selected]
    foreach {inst pin net} [list $mux A0 $stage_net $mux A1 $reset_net $mux X $selected \
                                 $stage_inverter A $selected $stage_inverter Y $inverted] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $select_low
    odb::dbInst_destroy $reset_inverter
    odb::dbNet_destroy $select_high
    set reset_form "inverted after the multiplexer [$mux getName]"
    break
}
if {$reset_form eq ""} {
    error "ECO netlist: no test_mode multiplexer of the reset stage in either form"
}
puts "ECO netlist: reset multiplexer $reset_form"

write_verilog [environment ECO_NETLIST $build/2_netlist.v]
