# ============================================================================
# place.tcl : timing-driven placement and scan chain stitching
# ============================================================================

source flow/bank/setup.tcl
open_stage 2_5_pdn
read_constraints

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Gap between the tag SRAMs
# ----------------------------------------------------------------------------

# Every wire between the pin strip and the bank's middle runs through the
# gap between the tag SRAMs. At the placement's full density the gap's
# cells took the tracks that these wires need, so it is held lower.
set tag_boxes {}
foreach inst [$block getInsts] {
    if {[string match u_tag* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend tag_boxes [$inst getBBox]
    }
}
if {[llength $tag_boxes] != 2} {
    error "expected two tag SRAMs, found [llength $tag_boxes]"
}
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tag_boxes] west_tag east_tag
create_blockage -region [list \
    [expr {double([$west_tag xMax]) / $dbu}] [expr {double([$west_tag yMin]) / $dbu}] \
    [expr {double([$east_tag xMin]) / $dbu}] [expr {double([$west_tag yMax]) / $dbu}]] \
    -max_density $gap_density_pct

# Below the gap's lower mouth the wires from the gap fan out into the
# bank's middle, and at full density that area was the tightest of the
# route, so it is held lower too.
create_blockage -region [list \
    [expr {double([$west_tag xMax]) / $dbu}] [expr {double([$west_tag yMin]) / $dbu - $mouth_depth_um}] \
    [expr {double([$east_tag xMin]) / $dbu}] [expr {double([$west_tag yMin]) / $dbu}]] \
    -max_density $mouth_density_pct

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Output registers at their pins
# ----------------------------------------------------------------------------

# A registered output leaves its register through repeaters at most.
# Global placement leaves such a register beside the logic that feeds it,
# and the wire to the pin then counts against the output budget. Each one
# is moved into the top rows under its pins, and the detailed placement
# that follows legalizes it there.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set pin_x [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        set driver [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
    }
    if {$driver eq "NULL" || [$driver findITerm SCD] eq "NULL"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict lappend pin_x [$driver getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Registers are laid out west to east, each in the highest row where it
# does not overlap the one before it.
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set registers {}
dict for {name xs} $pin_x {
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend registers [list $mean [$block findInst $name]]
}
set row_ends [dict create]
set depth 0
foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set left  [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set left  [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
    set row 0
    while {[dict exists $row_ends $row] && [dict get $row_ends $row] > $left} {
        incr row
    }
    dict set row_ends $row [expr {$left + $width}]
    set depth [expr {max($depth, $row + 1)}]
    $inst setLocation $left [expr {[$core yMax] - ($row + 1) * $row_height}]
    $inst setPlacementStatus PLACED
}
puts [format "Output registers: %d registers under their pins, %d rows deep" [llength $registers] $depth]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Flops go to the chains by position, the west half to chain 0 and the east
# half to chain 1. Each chain snakes through bands of rows from the pin
# edge down, and starts next to the scan pins in the middle of the edge.
set die_top    [[$block getDieArea] yMax]
set band       [expr {$scan_band_rows * $row_height}]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops  [lsort -integer -index 0 $flops]
set length [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set west    [expr {2 * $chain < $scan_chains}]

    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set band_index [expr {($die_top - $y) / $band}]
        set westward   [expr {($band_index % 2 == 0) == $west}]
        lappend keyed [list $band_index [expr {$westward ? -$x : $x}] $inst]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source  [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }

    foreach entry $order {
        set inst [lindex $entry 2]
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            $data disconnect
        }
        $data connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $source
        }
    }

    # The RTL ties scan_out low, so the tie goes once the port takes the
    # chain's last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied     [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    drop_if_unread $tied
    puts "Scan chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_list $build/3_place_spares.txt
source flow/common/spares.tcl

# ----------------------------------------------------------------------------
# Port buffers, repair and detailed placement
# ----------------------------------------------------------------------------

# Port buffers come after the stitching so that the scan ports get theirs.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
report_to place_wns_before_repair {report_wns -digits 3}
report_to place_tns_before_repair {report_tns -digits 3}

repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every endpoint must be timed and every clock pin clocked.
estimate_parasitics -placement
tee -variable ::setup_messages -quiet {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -unconstrained_endpoints -loops -generated_clocks -clock_gating}
puts -nonewline $::setup_messages
if {[string trim $::setup_messages] ne ""} {
    error "check_setup is not clean"
}

# The spare flops have their clock tied low, so their clock pins are the
# only ones that may be unclocked, and every one of them must be listed.
tee -variable ::clock_messages -quiet {check_setup -verbose -no_clock}
set unclocked [lsort [regexp -all -inline -line {^\s+\S+$} $::clock_messages]]
set spare_clocks {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        lappend spare_clocks [$inst getName]/CLK
    }
}
if {[lmap pin $unclocked { string trim $pin }] ne [lsort $spare_clocks]} {
    puts -nonewline $::clock_messages
    error "check_setup finds unclocked pins other than the [llength $spare_clocks] spare flops' clocks"
}
puts "Unclocked: the [llength $spare_clocks] spare flops' clock pins alone"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts    [dict create cells 0 flops 0 clock_gates 0 buffers 0 macros 0 spares 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        dict incr counts spares
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        dict incr counts flops
    } elseif {$name eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gates
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]} {
        dict incr counts buffers
    }
}

puts [format "Placed: %d cells (%d flops, %d clock gates, %d buffers and inverters, %d spares with their ties), %d macros" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] \
    [dict get $counts buffers] [dict get $counts spares] [dict get $counts macros]]
puts [format "Placed: cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilisation %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

report_to place_design_area  {report_design_area}
report_to place_cell_usage   {report_cell_usage}
report_to place_wns          {report_wns -digits 3}
report_to place_tns          {report_tns -digits 3}
report_to place_worst_slack  {report_worst_slack -max -digits 3}
report_to place_checks       {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3}

save_stage 3_place
