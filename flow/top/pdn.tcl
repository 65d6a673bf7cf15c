# ============================================================================
# pdn.tcl : TopMetal2 grid over the banks and the top's logic
# ============================================================================

source flow/top/libraries.tcl
load_stage 3_scan
source flow/top/outline.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal2 straps are 10 um wide with 10 um between them, which keeps the
# kit's 5 um rule for wide TopMetal2 lines side by side (TM2.bR).
set tm2_width 10.0
set tm2_pitch 40.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset 0.0 -extend_to_boundary

# One cut column in each via from a rail up to a TopMetal1 strap. Each
# stack's pads close Metal2 to Metal5 tracks in the strap's gcell column:
# vias as wide as the strap overflowed those columns above the crossbar's
# box, and two cuts, as in the bank, still left them a track short there.
# A rail's via carries a few microamperes, so the single cut adds no
# drop worth counting.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Each bank brings its own grid up to TopMetal1 supply pins. The top only
# drops vias from its TopMetal2 straps onto them.
define_pdn_grid -name banks -macro -cells dcache_bank -grid_over_boundary -halo $bank_halo
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# A Metal1 channel that the generator leaves unstrapped (PDN-0178) means a
# row off the straps, which the floorplan should have removed.
tee -variable ::grid_messages pdngen
if {![regexp {PDN-0001\] Inserting grid} $::grid_messages]} {
  error "pdn: the grid generator's messages were not captured"
}
set unstrapped [regexp -all -inline {PDN-0178\] Remaining channel [^\n]*} $::grid_messages]
foreach message $unstrapped {
  puts "pdn: unstrapped: [regsub {^PDN-0178\] } $message {}]"
}
if {[llength $unstrapped]} {
  error "pdn: [llength $unstrapped] Metal1 channels left unstrapped (PDN-0178)"
}
puts [format "%-36s %8d" "row removals by the grid (PDN-0253)" \
  [llength [regexp -all -inline {PDN-0253\]} $::grid_messages]]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each rail enters from the chip grid at six taps: three where its TopMetal2
# straps meet the west edge, and three on its lowest strap along the south
# edge. The taps become the pins of VDD and VSS, in place of the pins that
# the grid generator puts on every strap end at the boundary.
proc strap_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc nearest_strap {boxes target} {
  lindex [lsort -real -index 0 [lmap box $boxes {
    list [expr {abs(([lindex $box 1] + [lindex $box 3]) / 2.0 - $target)}] $box
  }]] 0 1
}

set tm2       [[ord::get_db_tech] findLayer TopMetal2]
set tap_width [ord::microns_to_dbu $tm2_width]
set die_box   [$block getDieArea]
set tap_table {}
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net    [$block findNet $net_name]
  set boxes  [strap_boxes $net]
  set bterm  [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  set west [lsearch -all -inline -index 0 $boxes [$die_box xMin]]
  set lowest [lindex [lsort -integer -index 1 $boxes] 0]
  foreach share {0.1667 0.5 0.8333} {
    set strap [nearest_strap $west [expr {$share * [$die_box yMax]}]]
    lappend taps [list $net_name west [lindex $strap 0] [lindex $strap 1] \
      [expr {[lindex $strap 0] + $tap_width}] [lindex $strap 3]]
    set middle [expr {round($share * [$die_box xMax] / 1000.0) * 1000}]
    lappend taps [list $net_name south [expr {$middle - $tap_width / 2}] [lindex $lowest 1] \
      [expr {$middle + $tap_width / 2}] [lindex $lowest 3]]
  }
  foreach tap [lsearch -all -inline -index 0 $taps $net_name] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 {*}[lrange $tap 2 5]
    $bpin setPlacementStatus FIRM
  }
}

puts [format "%-5s %-6s %10s %10s" "Net" "Edge" "x (um)" "y (um)"]
foreach tap $taps {
  lassign $tap net_name edge x0 y0 x1 y1
  puts [format "%-5s %-6s %10.2f %10.2f" $net_name $edge \
    [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Core straps must stop at the banks, whose own TopMetal1 carries their pins.
# The grid generator keeps them off only where the bank's abstract blocks
# TopMetal1.
set banks [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      foreach inst $banks {
        set box [$inst getBBox]
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] &&
            [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
          error "pdn: a $net_name TopMetal1 strap runs over [$inst getName]"
        }
      }
    }
  }
}

# TM2.bR: 5 um between TopMetal2 lines side by side over 50 um where one of
# them is wider than 5 um
set lines [concat [strap_boxes [$block findNet VDD]] [strap_boxes [$block findNet VSS]]]
set wide  [ord::microns_to_dbu 5.0]
set run   [ord::microns_to_dbu 50.0]
set least_gap {}
foreach first $lines {
  foreach second $lines {
    if {$first eq $second} continue
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {min($ay1 - $ay0, $ax1 - $ax0) <= $wide && min($by1 - $by0, $bx1 - $bx0) <= $wide} continue
    if {min($ax1, $bx1) - max($ax0, $bx0) <= $run} continue
    set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap >= 0 && ($least_gap eq "" || $gap < $least_gap)} {
      set least_gap $gap
    }
  }
}
if {$least_gap eq ""} {
  error "pdn: no TopMetal2 lines found side by side"
}
puts [format "%-36s %8.2f um" "least TopMetal2 gap (TM2.bR)" [ord::dbu_to_microns $least_gap]]
if {$least_gap < $wide} {
  error "pdn: TopMetal2 lines [ord::dbu_to_microns $least_gap] um apart, under the 5 um of TM2.bR"
}

write_db  $build/4_pdn.odb
write_def $build/4_pdn.def
