# ============================================================================
# clock_latency.tcl : clock arrivals at the top and in the banks' views
# ============================================================================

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
    error "clock latency: no slew at [get_full_name $pin] ($corner)"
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
    error "clock latency: no $kind clock tree path on clk in $lib"
  }
  if {$template eq "scalar"} {
    return $values
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template]
  if {![regexp $pattern $text -> index]} {
    error "clock latency: no table $template in $lib"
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

# Rising-edge register clock pins of a clock at the top, the banks left out
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# {count min max mean} of the latencies of some clock pins at one corner
proc latency_spread {pins clock corner} {
  set latencies {}
  foreach pin $pins {
    set latency [pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "clock latency: no register of $clock has a clock arrival at $corner"
  }
  list [llength $latencies] \
       [tcl::mathfunc::min {*}$latencies] \
       [tcl::mathfunc::max {*}$latencies] \
       [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Time by which each bank's registers, at its pin's arrival plus its view's
# max_clock_tree_path, fall before the top's register mean, by bank and
# corner: {bank {slow offset fast offset} ...}. The views are a dict of
# corner and Liberty file.
proc bank_offsets {banks bank_libs top_mean} {
  set offsets [dict create]
  foreach bank $banks {
    set pin [get_pins $bank/clk]
    dict for {corner lib} $bank_libs {
      set arrival [pin_latency $pin clk_core $corner]
      if {$arrival eq ""} {
        error "clock latency: clk_core does not reach $bank/clk at $corner"
      }
      set insertion [internal_latency $lib max [pin_slew $pin $corner]]
      dict set offsets $bank $corner [expr {[dict get $top_mean $corner] - $arrival - $insertion}]
    }
  }
  return $offsets
}

# Cell that drives a net, or "" when none does
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  return $driver
}

# Buffer of one master ahead of a clock pin, at the place of a given cell.
# Returns the buffer's name.
proc insert_clock_delay {master load_pin place name} {
  lassign [$place getLocation] x y
  set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $load_pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name $name]
  if {[catch {get_full_name $cell} full]} {
    set full [$cell getName]
  }
  if {[[ord::get_db_block] findInst $full] eq "NULL"} {
    error "clock latency: delay buffer $full ahead of $load_pin not found"
  }
  return $full
}

# Register latency of each clock, and clk_core at each bank pin with its
# view's insertion delay, into reports/STAGE_clock_trees.rpt
proc report_clock_trees {stage} {
  set header [format "%-9s %-6s %6s %9s %9s %9s %9s" \
    "Clock" "Corner" "Sinks" "Min (ns)" "Max (ns)" "Mean (ns)" "Skew (ns)"]
  set lines [list "Latency at the top's rising-edge registers" $header]
  set top_mean [dict create]
  foreach clock {clk_core hclk tck} {
    set pins [top_register_pins $clock]
    foreach corner {slow fast} {
      lassign [latency_spread $pins $clock $corner] count low high mean
      dict set top_mean $clock $corner $mean
      lappend lines [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f" \
        $clock $corner $count $low $high $mean [expr {$high - $low}]]
    }
  }

  # A bank's registers see its pin's arrival plus the insertion delay of
  # its view. The offset is the top's mean less that sum.
  lappend lines "" "Latency of clk_core at each bank, with the insertion delay of its view"
  lappend lines [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" \
    "Bank" "Corner" "Pin (ns)" "Slew (ns)" "Int. min" "Int. max" "Top mean" "Offset"]
  foreach bank $::banks {
    set pin [get_pins $bank/clk]
    foreach corner {slow fast} {
      set arrival [pin_latency $pin clk_core $corner]
      if {$arrival eq ""} {
        error "clock latency: clk_core does not reach $bank/clk at $corner"
      }
      set slew [pin_slew $pin $corner]
      set low  [internal_latency [dict get $::bank_libs $corner] min $slew]
      set high [internal_latency [dict get $::bank_libs $corner] max $slew]
      set mean [dict get $top_mean clk_core $corner]
      lappend lines [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" \
        $bank $corner $arrival $slew $low $high $mean [expr {$mean - $arrival - $high}]]
    }
  }
  write_report $::build/reports/${stage}_clock_trees.rpt $lines
}

