# ============================================================================
# grt.tcl : bank diodes, global route, timing and antenna repair
# ============================================================================

source flow/top/backend.tcl
open_stage 5_1_cts

# ----------------------------------------------------------------------------
# Constraints and settings
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints

# The placement's slew limit for repair holds here too: without it a
# nand4_1 drove a 2 mm crossbar wire to bank 2 in 3.3 ns.
set_max_transition 0.6 [current_design]

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ----------------------------------------------------------------------------
# Router capacity
# ----------------------------------------------------------------------------

set_router_reserve

# The route before the repair serves the repair's wire estimates alone, so
# a few tracks over are let pass there. The route after it is the one that
# the detailed router follows, and it must end with no overflow.
set overflow_before_repair 20

# ----------------------------------------------------------------------------
# Diodes at the bank boundaries
# ----------------------------------------------------------------------------

# The bank's abstract has no antenna figures, so the wire that reaches a
# bank input, and the top's gates behind a bank output, are judged nowhere.
# Each bank input gets a diode at its pin, and each gate that a bank output
# drives gets one beside it. The legaliser then moves them to the nearest
# free sites. The clock pins are left out, since their tree is built.
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes       0

# The logic regions admit only their own members, so a diode whose pin or
# gate lies in or at the edge of a region joins that region's group. Left
# out, the diodes of bank 3's memory pins were moved some 790 um west to
# the first free site outside the band's east end.
set region_reach [ord::microns_to_dbu 10.0]
set region_boxes {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    error "grt: region [$region getName] has no group of its name"
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master bank_diode_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach box $::region_boxes {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 - $::region_reach && $x <= $x1 + $::region_reach &&
        $y >= $y0 - $::region_reach && $y <= $y1 + $::region_reach} {
      $group addInst $diode
      break
    }
  }
  dict set ::diode_targets $diode [list $x $y]
  incr ::diodes
}
set diode_targets [dict create]

set input_diodes 0
set gate_diodes  0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "grt: [$bank getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      add_diode $net $x $y
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        add_diode $net {*}[$gate getLocation]
        incr gate_diodes
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
# How far the legaliser moved the diodes from their pins and gates
set moves {}
dict for {diode target} $diode_targets {
  lassign $target x0 y0
  lassign [$diode getLocation] x1 y1
  lappend moves [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
set moves [lsort -real $moves]
puts [format "%-28s %8d" "bank input diodes" $input_diodes]
puts [format "%-28s %8d" "bank load diodes" $gate_diodes]
puts [format "%-28s %8.1f um" "diode move, median" [lindex $moves [expr {[llength $moves] / 2}]]]
puts [format "%-28s %8.1f um" "diode move, 99th percentile" [lindex $moves [expr {int(0.99 * [llength $moves])}]]]
puts [format "%-28s %8.1f um" "diode move, largest" [lindex $moves end]]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

route_without_overflow $overflow_before_repair grt_congestion

estimate_parasitics -global_routing
report_corners grt_before_repair

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------

set hold_margin_ns  0.05

# The routes' detours lengthen nets past their slew and load limits, and
# hold is repaired on the routes. Setup is left to the repair on the routed
# and extracted layout: on global routes, two rounds of setup repair left
# the worst slack at -1.65 ns against -1.41 ns without them, and their
# buffers made the full route overflow.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental -allow_congestion

# The incremental update can leave a track or two of overflow beside the
# new cells, which a full route clears.
route_without_overflow 0 grt_congestion

estimate_parasitics -global_routing
report_corners grt_before_antennas

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_margin_pct 10

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin_pct
check_placement -verbose
report_to grt_antennas {check_antennas}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners grt
report_to grt_paths {report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3}
report_to grt_skew {report_clock_skew -include_internal_latency -digits 3}
report_to grt_limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
report_to grt_wire_length {report_wire_length -global_route -summary}
report_to grt_area {report_design_area}

write_guides $build/5_2_grt.guide
write_db  $build/5_2_grt.odb
write_def $build/5_2_grt.def
