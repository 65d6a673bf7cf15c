# ============================================================================
# pdn.tcl : bank power grid on Metal5 and TopMetal1
# ============================================================================

source flow/bank/setup.tcl
open_stage 2_4_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAM array supply VDDARRAY! shares the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Cell rails on Metal1 and upright TopMetal1 straps, which are also the
# bank's supply pins. The top level joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $top_strap_width_um \
    -pitch $top_strap_pitch_um -offset $top_strap_offset_um \
    -spacing [expr {$top_strap_pitch_um / 2 - $top_strap_width_um}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on upright Metal4 bars.
# Flat Metal5 straps over the whole macro cross every bar and reach the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $tag_macro $data_macro] -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $sram_strap_width_um \
    -pitch $sram_strap_pitch_um -offset $sram_strap_offset_um \
    -spacing [expr {$sram_strap_pitch_um / 2 - $sram_strap_width_um}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The top rail runs under the pins. Where a TopMetal1 strap crosses it, the
# via stack down to the rail can put its pad on the pin layer beside a pin,
# closer than the spacing rule allows, and the router can move neither.
# Such a stack is removed whole, with its landing pads, and the rail is fed
# from the straps on either side. Only pads on the pin layer count, because
# the wider pads above it removed every stack under the pins and left the
# top rail fed from its two ends alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clearance [expr {round($pin_via_clearance_um * $dbu)}]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}

set stacks {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach box [$sbox getViaBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer} continue
                foreach pin_box $pin_boxes {
                    lassign $pin_box x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        lappend stacks [list [$sbox xCenter] [$sbox yCenter]]
                        break
                    }
                }
            }
        }
    }
}

# A stack's vias and pads share one centre. Pads are told from rails and
# straps by their size.
set near [expr {round(0.1 * $dbu)}]
set pad  [expr {round(3.0 * $dbu)}]
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && ([$sbox getDX] > $pad || [$sbox getDY] > $pad)} continue
            foreach stack $stacks {
                lassign $stack x y
                if {abs([$sbox xCenter] - $x) <= $near && abs([$sbox yCenter] - $y) <= $near} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "Supply stacks removed beside signal pins: [llength [lsort -unique $stacks]], $removed shapes"

# Rails and SRAM straps that touch the die edge come out as pin shapes
# too. The pin is rebuilt from its TopMetal1 shapes alone, so the top level
# joins the bank only there.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
        puts "Supply pin $net: [llength $shapes] TopMetal1 straps"
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $build/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build/reports/pdn_VSS.rpt

save_stage 2_5_pdn
