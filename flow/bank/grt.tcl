# ============================================================================
# grt.tcl : global route, timing repair and antenna repair
# ============================================================================

source flow/bank/setup.tcl
open_stage_corners 4_cts
set ::clock_tree_built 1
read_constraints

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router ends with overflow left and only reports it, so each call is
# judged by the total of its last congestion table.
proc route_without_overflow {args} {
    file delete $::build/reports/grt_congestion.rpt
    tee -variable ::route_messages [list global_route {*}$args \
        -congestion_report_file $::build/reports/grt_congestion.rpt -verbose]
    set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $::route_messages]
    if {![llength $totals]} {
        error "the global route printed no congestion table"
    }
    set overflow [lindex $totals end]
    if {$overflow > 0} {
        error "global route overflows by $overflow tracks, see reports/grt_congestion.rpt"
    }
    puts "Global route: no overflow"
}

# ----------------------------------------------------------------------------
# Diodes at the inputs
# ----------------------------------------------------------------------------

# The top level sees the bank through an abstract without antenna figures,
# so the length of its wires into the bank's inputs is judged nowhere.
# Every input therefore gets a diode beside the first cell that it drives.
set block  [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set load [[lindex [$net getITerms] 0] getInst]
    set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$load getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
}
global_connect
detailed_placement
puts "Input diodes: $diodes"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

route_without_overflow

estimate_parasitics -global_routing
report_corners grt_before_repair

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------

# The routed clock wires move hold into the SRAM inputs by up to 0.45 ns
# against the placement's estimate, so hold is repaired again here. Setup
# was repaired behind the tree, and a second setup repair here moved many
# cells for little gain.

# Extra hold margin at the SRAMs. It holds for this stage alone, and the
# stage's hold reports include it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    }
}
set_clock_uncertainty -hold $sram_route_hold_uncertainty_ns $sram_clock_pins

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental -allow_congestion

# The incremental update can leave a track or two of overflow beside the
# new cells, which a full route clears.
route_without_overflow

estimate_parasitics -global_routing
report_corners grt_before_antennas

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin_pct
check_placement -verbose
report_to grt_antennas {check_antennas}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners grt
report_to grt_wire_length {report_wire_length -global_route -summary}
report_to grt_area {report_design_area}

write_guides $build/5_1_grt.guide
save_stage 5_1_grt
