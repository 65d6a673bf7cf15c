# ============================================================================
# cts.tcl : clock trees, timing repair and legalisation of the top
# ============================================================================

source flow/top/backend.tcl
open_stage 5_place

# ----------------------------------------------------------------------------
# Constraints and settings
# ----------------------------------------------------------------------------

# The placement's slew limit for repair holds here too, or long crossbar
# wires are left on weak gates.
read_constraints
set_max_transition 0.6 [current_design]

set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ----------------------------------------------------------------------------
# Clock arrivals and the banks' internal delay
# ----------------------------------------------------------------------------

source flow/top/clock_latency.tcl

# A view of a bank whose tree is not built gives a clock tree path of
# zero, and the top's registers would then be clocked some 1.5 ns before
# the bank's. Such a view stops the stage here.
dict for {corner lib} $bank_libs {
  if {[internal_latency $lib max 0.1] <= 0.0} {
    error "cts: $lib gives the bank no internal clock latency, so it is no view of a routed bank"
  }
}

# Every bank instance must be the cell that these views describe.
dict for {corner lib} $bank_libs {
  set file [open $lib r]
  set text [read $file]
  close $file
  if {![regexp {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> view_cell]} {
    error "cts: $lib describes no cell"
  }
  foreach bank $banks {
    set master [get_property [get_cells $bank] ref_name]
    if {$master ne $view_cell} {
      error "cts: $bank is a $master, and $lib describes $view_cell"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# clk_core enters at the north edge of the west strip, and the only way to
# the corner and the band is down the strip, so its trunk follows the strip
# and then the band to the far banks. The builder takes each bank's
# insertion delay from the max_clock_tree_path of its view, but balances
# the bank pins against the top's registers only coarsely, so each bank
# pin is trimmed after the tree.
#
# The library's fanout limit of 8 holds on clock nets too, so no leaf
# cluster may be larger.
set cts_cluster_size 8
set cts_max_skew_ns  0.15
set cts_max_slew_ns  $clock_slew_aim_ns

clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -max_skew             $cts_max_skew_ns \
  -max_slew             $cts_max_slew_ns

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_max_transition 0.6 [current_design]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

proc bank_pin_arrivals {} {
  set arrivals [dict create]
  foreach bank $::banks {
    foreach corner {slow fast} {
      dict set arrivals $bank $corner [pin_latency [get_pins $bank/clk] clk_core $corner]
    }
  }
  return $arrivals
}

set core_pins [top_register_pins clk_core]
set plain_arrivals [bank_pin_arrivals]

# Each bank pin must see the clock that much before the top's register mean
# that the view's max_clock_tree_path, at the pin's slew, brings its
# registers level with the top's. In the flat timing of the routed top
# before this trim (run clock_levels_1), that path matched the mean of a
# bank's registers behind its pin within 0.02 ns at the slow corner and lay
# 0.07 ns over at the fast one, while the middle of the min and max paths
# fell about 0.17 ns short at slow.
#
# The offsets are judged on wires estimated with the extraction rules. On
# the same top these put the top's register mean less each bank pin within
# 0.04 ns of the routed figure at both corners, where the plain estimate
# was up to 0.12 ns short at slow. The rules are read in a trial that is
# taken back, so that repair runs on the stage's usual estimate.
begin_trial
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement
set forecast_mean [dict create]
foreach corner {slow fast} {
  dict set forecast_mean $corner [lindex [latency_spread $core_pins clk_core $corner] 3]
}
set wanted [bank_offsets $banks $bank_libs $forecast_mean]
end_trial -undo

estimate_parasitics -placement
dict for {bank times} [bank_pin_arrivals] {
  foreach corner {slow fast} {
    if {abs([dict get $times $corner] - [dict get $plain_arrivals $bank $corner]) > 0.001} {
      error "cts: the estimate of $bank/clk did not return to the plain one after the trial"
    }
  }
}

# Buffers go in ahead of each bank pin, one at a time, at the place of the
# pin's present driver. Each step takes the size that brings the worse
# corner's offset nearest zero, and the steps end when no size brings it
# nearer. The buffers are kept out of repair, which would otherwise remove
# or resize them.
set bank_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set bank_delay_limit 12

proc bank_error {bank added} {
  set worst 0.0
  foreach corner {slow fast} {
    set left [expr {[dict get $::wanted $bank $corner] - [dict get $added $corner]}]
    set worst [expr {max($worst, abs($left))}]
  }
  return $worst
}

proc add_bank_delay {bank master} {
  set block [ord::get_db_block]
  set net [[[$block findInst $bank] findITerm clk] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "cts: the clock of $bank has no driver on [$net getName]"
  }
  set name [insert_clock_delay $master $bank/clk $driver ${bank}_clock_delay]
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst [$block findInst $name]
  }
  [[[$block findInst $bank] findITerm clk] getNet] setSigType CLOCK
  return $name
}

# Delay at a bank pin since the tree was built
proc bank_added {bank} {
  set added [dict create]
  foreach corner {slow fast} {
    dict set added $corner [expr {[pin_latency [get_pins $bank/clk] clk_core $corner] - [dict get $::plain_arrivals $bank $corner]}]
  }
  return $added
}

set bank_delays [dict create]
foreach bank $banks {
  set added [dict create slow 0.0 fast 0.0]
  set error_now [bank_error $bank $added]
  set names {}
  while {[llength $names] < $bank_delay_limit} {
    set best ""
    foreach master $bank_delay_cells {
      begin_trial
      add_bank_delay $bank $master
      estimate_parasitics -placement
      set error_trial [bank_error $bank [bank_added $bank]]
      end_trial -undo
      if {$error_trial < $error_now && ($best eq "" || $error_trial < [lindex $best 1])} {
        set best [list $master $error_trial]
      }
    }
    if {$best eq ""} break
    lappend names [add_bank_delay $bank [lindex $best 0]]
    estimate_parasitics -placement
    set added [bank_added $bank]
    set error_now [bank_error $bank $added]
  }
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
  }
  dict set bank_delays $bank [list $names $added $error_now]
}
estimate_parasitics -placement

set lines [list [format "%-8s %10s %10s %10s %10s %10s  %s" \
  "Bank" "Want slow" "Want fast" "Added slow" "Added fast" "Left (ns)" "Buffers"]]
dict for {bank data} $bank_delays {
  lassign $data names added left
  set masters [lmap name $names { get_property [get_cells $name] ref_name }]
  lappend lines [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f  %s" $bank \
    [dict get $wanted $bank slow] [dict get $wanted $bank fast] \
    [dict get $added slow] [dict get $added fast] $left [expr {[llength $masters] ? [join $masters] : "none"}]]
}
write_report $build/reports/cts_bank_delays.rpt $lines

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Cells from the clk_core port to each bank's clock pin, root first
proc report_trunks {} {
  set report [open $::build/reports/cts_trunks.rpt w]
  puts $report [format "%-8s %-36s %-16s %9s %9s %7s" "Bank" "Cell" "Master" "x (um)" "y (um)" "Fanout"]
  foreach bank $::banks {
    set net  [[[ord::get_db_block] findInst $bank] findITerm clk]
    set net  [$net getNet]
    set rows {}
    while {[llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "cts: the clock of $bank has no driver on [$net getName]"
      }
      lassign [$driver getLocation] x y
      set rows [linsert $rows 0 [format "%-8s %-36s %-16s %9.1f %9.1f %7d" $bank [$driver getName] \
        [[$driver getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [$net getITerms]]]]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
      }
    }
    foreach row $rows { puts $report $row }
  }
  close $report
}

# Every clock net within the library's fanout limit, since the sign-off
# holds clock nets to it as well
proc check_clock_fanout {limit} {
  array set count {}
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    incr count($loads)
    if {$loads > $limit} {
      lappend over "[$net getName] ($loads)"
    }
  }
  puts [format "%-10s %10s" "Fanout" "Clock nets"]
  foreach loads [lsort -integer [array names count]] {
    puts [format "%-10d %10d" $loads $count($loads)]
  }
  if {[llength $over]} {
    error "cts: [llength $over] clock nets drive more than $limit loads, such as [lindex $over 0]"
  }
}

report_clock_trees cts_before_repair
report_trunks
check_clock_fanout 8
report_to cts_skew {report_clock_skew -include_internal_latency -digits 3}
report_to cts_latency {report_clock_latency -include_internal_latency -digits 3}
report_to cts_clock_limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
report_corners cts_before_repair

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

set setup_margin_ns 0.10
set hold_margin_ns  0.05

repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_trees cts
check_clock_fanout 8
report_corners cts
report_to cts_limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}

write_db  $build/5_1_cts.odb
write_def $build/5_1_cts.def
