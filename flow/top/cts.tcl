# ============================================================================
# cts.tcl : clock trees, timing repair and legalisation of the top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

# Hold is repaired at both corners, so each bank is timed by its own view of
# the corner.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(BANK_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(BANK_FAST_LIB)

read_db $build/5_place.odb
source $platform/setRC.tcl

# The constraints hold scan_en and the BIST select by case analysis. The
# flow leaves both free: the shift paths from Q to the next flop's SCD are
# then timed in func and get their hold repair, and repair sees the slew of
# the BIST select's long net to the four banks, which it otherwise skips.
proc bist_select_pins {} {
  set register [get_cells -filter "ref_name =~ sg13g2_*df*" {u_bist.bist_en$*}]
  get_pins -of_objects $register -filter "direction == output"
}

# The placement's slew limit for repair holds here too, or long crossbar
# wires are left on weak gates.
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [bist_select_pins]
  set_max_transition 0.6 [current_design]
}

read_constraints

set_dont_use {
  sg13g2_decap_*  sg13g2_fill_*   sg13g2_antennanp  sg13g2_sighold
  sg13g2_lgcp_1   sg13g2_dfrbp_2  sg13g2_sdfbbp_*
  sg13g2_dlhq_*   sg13g2_dlhr_*   sg13g2_dlhrq_*    sg13g2_dllr_*   sg13g2_dllrq_*
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Clock arrivals and the banks' internal delay
# ----------------------------------------------------------------------------

# Latency of a clock pin at one corner: the mean of its early and late
# arrival from the clock's rising edge, or "" if that edge does not reach it.
proc pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> fastest slowest]} {
    error "cts: no slew at [get_full_name $pin] ($corner)"
  }
  return $slowest
}

# The bank's internal clock tree delay, min_ or max_clock_tree_path of its
# view, at the slew that its clock pin sees.
proc internal_latency {lib kind slew} {
  set file [open $lib r]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set start [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values]} {
    error "cts: no $kind clock tree path on clk in $lib"
  }
  if {$template eq "scalar"} {
    return $values
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template]
  if {![regexp $pattern $text -> index]} {
    error "cts: no table $template in $lib"
  }
  set slews  [split $index ,]
  set delays [split $values ,]
  for {set step 1} {$step < [llength $slews] - 1 && $slew > [lindex $slews $step]} {incr step} {}
  set s0 [lindex $slews [expr {$step - 1}]]
  set s1 [lindex $slews $step]
  set d0 [lindex $delays [expr {$step - 1}]]
  set d1 [lindex $delays $step]
  expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# A view of a bank whose tree is not built gives a clock tree path of
# zero, and the top's registers would then be clocked some 1.5 ns before
# the bank's. Such a view stops the stage here.
foreach lib [list $::env(BANK_LIB) $::env(BANK_FAST_LIB)] {
  if {[internal_latency $lib max 0.1] <= 0.0} {
    error "cts: $lib gives the bank no internal clock latency, so it is no view of a routed bank"
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# clk_core enters at the north edge of the west strip, and the only way to
# the corner and the band is down the strip, so its trunk follows the strip
# and then the band to the far banks. The builder takes each bank's
# internal insertion delay from the max_clock_tree_path of its view and
# balances the top's registers against the bank registers behind it.
#
# The library's fanout limit of 8 holds on clock nets too, so no leaf
# cluster may be larger. The slew aim at the slow corner keeps the clock
# pins under 150 ps at the typical corner, as on the bank.
set cts_cluster_size 8
set cts_max_skew_ns  0.15
set cts_max_slew_ns  0.23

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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

proc report_clock_trees {stage} {
  set report [open $::build/reports/${stage}_clock_trees.rpt w]
  set bank_libs [dict create slow $::env(BANK_LIB) fast $::env(BANK_FAST_LIB)]
  set header [format "%-9s %-6s %6s %9s %9s %9s %9s" \
    "Clock" "Corner" "Sinks" "Min (ns)" "Max (ns)" "Mean (ns)" "Skew (ns)"]
  puts $report "Latency at the top's rising-edge registers"
  puts $report $header
  set top_mean [dict create]
  foreach clock {clk_core hclk tck} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend pins $pin
      }
    }
    foreach corner {slow fast} {
      set latencies {}
      foreach pin $pins {
        set latency [pin_latency $pin $clock $corner]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
      if {![llength $latencies]} {
        error "cts: no register of $clock has a clock arrival at $corner"
      }
      set low  [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      dict set top_mean $clock $corner $mean
      puts $report [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f" \
        $clock $corner [llength $latencies] $low $high $mean [expr {$high - $low}]]
    }
  }

  # A bank's registers see its pin's arrival plus its internal delay. The
  # offset is the top's mean less the middle of that range.
  puts $report ""
  puts $report "Latency of clk_core at each bank, with the internal delay of its view"
  puts $report [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" \
    "Bank" "Corner" "Pin (ns)" "Slew (ns)" "Int. min" "Int. max" "Top mean" "Offset"]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pin [get_pins $bank/clk]
    foreach corner {slow fast} {
      set arrival [pin_latency $pin clk_core $corner]
      if {$arrival eq ""} {
        error "cts: clk_core does not reach $bank/clk at $corner"
      }
      set slew [pin_slew $pin $corner]
      set low  [internal_latency [dict get $bank_libs $corner] min $slew]
      set high [internal_latency [dict get $bank_libs $corner] max $slew]
      set mean [dict get $top_mean clk_core $corner]
      puts $report [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" \
        $bank $corner $arrival $slew $low $high $mean \
        [expr {$mean - ($arrival + ($low + $high) / 2.0)}]]
    }
  }
  close $report

  set report [open $::build/reports/${stage}_clock_trees.rpt r]
  puts [read $report]
  close $report
}

proc report_to {name command} {
  tee -file $::build/reports/$name.rpt $command
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    report_to ${stage}_${corner}_setup [list report_check_types -max_delay -recovery -corner $corner -digits 3]
    report_to ${stage}_${corner}_hold  [list report_check_types -min_delay -removal -corner $corner -digits 3]
  }
  report_to ${stage}_wns  {report_wns -digits 3}
  report_to ${stage}_tns  {report_tns -digits 3}
  report_to ${stage}_hold {report_worst_slack -min -digits 3}
}

# Cells from the clk_core port to each bank's clock pin, root first
proc report_trunks {} {
  set report [open $::build/reports/cts_trunks.rpt w]
  puts $report [format "%-8s %-36s %-16s %9s %9s %7s" "Bank" "Cell" "Master" "x (um)" "y (um)" "Fanout"]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set net  [[[ord::get_db_block] findInst $bank] findITerm clk]
    set net  [$net getNet]
    set rows {}
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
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
