# ============================================================================
# floorplan.tcl : bank die, rows, tracks and routing layers
# ============================================================================

source flow/bank/setup.tcl
open_stage netlist
read_constraints

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Flops count at the area of their scan twins, which replace them next.
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set placed_area [expr {$macro_area + $placed_growth * $cell_area}]
set core_width  [expr {$bank_width_um - 2 * $core_margin_x_um}]
set rows        [expr {int(ceil($placed_area / $utilisation / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_area   [expr {$core_width * $core_height}]
set bank_height [expr {$core_height + $core_margin_south_um + $core_margin_north_um}]

puts [format "Floorplan: cells %.0f um2 synthesized, %.0f um2 expected placed, macros %.0f um2" \
    $cell_area [expr {$placed_growth * $cell_area}] $macro_area]
puts [format "Floorplan: core %.2f x %.2f um (%d rows), bank %.2f x %.2f um (%.0f um2), utilisation %.1f%% expected placed" \
    $core_width $core_height $rows $bank_width_um $bank_height [expr {$bank_width_um * $bank_height}] \
    [expr {100.0 * $placed_area / $core_area}]]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $bank_width_um $bank_height] \
    -core_area [list $core_margin_x_um $core_margin_south_um \
                     [expr {$bank_width_um - $core_margin_x_um}] [expr {$bank_height - $core_margin_north_um}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 on the cells' own pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal [join $signal_layers -]

save_stage 2_1_floorplan
