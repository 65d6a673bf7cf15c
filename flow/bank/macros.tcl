# ============================================================================
# macros.tcl : tag and data SRAM placement with keep-outs
# ============================================================================

source flow/bank/setup.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set bank_top    [expr {double([[$block getDieArea] yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Tag SRAMs sit behind the pin strip with their pins (the south edge of the
# macro) facing into the bank. Data SRAMs sit on the south edge, mirrored
# about x so that their pins face north. Way 0 is west and way 1 east, each
# flush with its side of the core, which leaves the gap between the tag
# SRAMs for the interface logic. The east tag SRAM alone stands off the
# east edge by the routing channel. Its gap-side edge and both tag SRAMs'
# pin-side edges lie on gcell lines, which count from the bank's origin.
proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {u_(tag|data)([01])} [$inst getName] -> kind way]} {
        error "macro [$inst getName] is neither a tag nor a data SRAM"
    }
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    if {$way == 0} {
        set x $core_left
    } elseif {$kind eq "tag"} {
        set x [snap [expr {$core_right - $east_channel_um - $width}] $gcell_um]
    } else {
        set x [snap [expr {$core_right - $width}] $track_x_pitch]
    }
    if {$kind eq "tag"} {
        set y [expr {round(($bank_top - $pin_strip_um - $height) / $gcell_um) * $gcell_um}]
        set orientation R0
    } else {
        set y $core_bottom
        set orientation MX
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-28s %-34s at (%8.3f, %8.3f) %s" [$inst getName] [$master getName] $x $y $orientation]
    incr placed
}
if {$placed != 4} {
    error "expected four SRAMs, found $placed"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows under each SRAM and within the keep-out around it are removed, so
# no cell is placed there.
cut_rows -halo_width_x $halo_um -halo_width_y $halo_um -row_min_width 10

save_stage 2_2_macros
