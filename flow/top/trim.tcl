# ============================================================================
# trim.tcl : bank clock pins trimmed on routed parasitics
# ============================================================================

# The clock tree stage trims each bank pin on estimated wires. On the
# routed top, timed with sign-off's extraction, the banks' registers still
# came 0.15 to 0.28 ns before the top's register mean at the slow corner,
# and 0.23 to 0.36 ns after the ECO rounds (layout of run top_signoff_2),
# because the sign-off corner scales capacitance and the repair sizes
# registers on the top's tree. Here each bank's delay buffers are sized
# again on the session's parasitics, ahead of the round's repair.

set trim_masters   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_max_added 3

proc bank_delay_cells {bank} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${bank}_clock_delay* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Worst offset of one bank over the corners, or "" when a corner's slew at
# its clock pin passes the tree's slew aim
proc bank_trim_error {bank bank_libs top_mean} {
  set pin [get_pins $bank/clk]
  foreach corner [dict keys $bank_libs] {
    if {[pin_slew $pin $corner] > $::clock_slew_aim_ns} {
      return ""
    }
  }
  set worst 0.0
  dict for {corner offset} [dict get [bank_offsets $bank $bank_libs $top_mean] $bank] {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

proc top_clock_mean {bank_libs} {
  set pins [top_register_pins clk_core]
  set mean [dict create]
  foreach corner [dict keys $bank_libs] {
    dict set mean $corner [lindex [latency_spread $pins clk_core $corner] 3]
  }
  return $mean
}

proc bank_offset_lines {title banks bank_libs top_mean} {
  set lines [list $title [format "%-8s %10s %10s  %s" "Bank" "Slow (ns)" "Fast (ns)" "Delay cells"]]
  dict for {bank offsets} [bank_offsets $banks $bank_libs $top_mean] {
    set masters [lmap name [bank_delay_cells $bank] { get_property [get_cells $name] ref_name }]
    lappend lines [format "%-8s %10.3f %10.3f  %s" $bank [dict get $offsets slow] [dict get $offsets fast] \
      [expr {[llength $masters] ? [join $masters] : "none"}]]
  }
  lappend lines ""
}

# A buffer of one master ahead of a bank's delay cells, at their place. A
# bank that the tree stage left without one gets it ahead of its clock pin,
# at the place of the pin's driver.
proc add_bank_delay {bank master} {
  set block [ord::get_db_block]
  set last  [lindex [bank_delay_cells $bank] end]
  if {$last eq ""} {
    set net [[[$block findInst $bank] findITerm clk] getNet]
    insert_clock_delay $master $bank/clk [net_driver $net] ${bank}_clock_delay_trim
    [[[$block findInst $bank] findITerm clk] getNet] setSigType CLOCK
  } else {
    unset_dont_touch [get_cells $last]
    insert_clock_delay $master $last/A [$block findInst $last] ${bank}_clock_delay_trim
  }
  set_dont_touch [get_cells [bank_delay_cells $bank]]
}

proc size_bank_delay {name master} {
  set cell [get_cells $name]
  unset_dont_touch $cell
  replace_cell $cell $master
  set_dont_touch $cell
}

# Each bank's delay cells take, one change at a time, the master or the
# added buffer that brings the worse corner's offset nearest zero, until
# no change brings it nearer. The top's mean is taken again after each
# bank. Every change is tried and taken back before the best is made.
proc trim_bank_clocks {banks bank_libs report} {
  set top_mean [top_clock_mean $bank_libs]
  set lines [bank_offset_lines "Before the trim, bank register mean before the top's, ns" $banks $bank_libs $top_mean]

  foreach bank $banks {
    set error_now [bank_trim_error $bank $bank_libs $top_mean]
    if {$error_now eq ""} {
      set error_now 1e9
    }
    set added 0
    while {$added <= $::trim_max_added} {
      set changes {}
      foreach name [bank_delay_cells $bank] {
        set master_now [get_property [get_cells $name] ref_name]
        foreach master $::trim_masters {
          if {$master ne $master_now} {
            lappend changes [list size_bank_delay $name $master]
          }
        }
      }
      if {$added < $::trim_max_added} {
        foreach master $::trim_masters {
          lappend changes [list add_bank_delay $bank $master]
        }
      }

      set best ""
      foreach change $changes {
        begin_trial
        {*}$change
        set error_trial [bank_trim_error $bank $bank_libs $top_mean]
        end_trial -undo
        if {$error_trial ne "" && $error_trial < $error_now - 0.002 &&
            ($best eq "" || $error_trial < [lindex $best 1])} {
          set best [list $change $error_trial]
        }
      }
      if {$best eq ""} break
      lassign $best change error_now
      {*}$change
      if {[lindex $change 0] eq "add_bank_delay"} {
        incr added
        set action "added a [lindex $change 2]"
      } else {
        set action "sized [lindex $change 1] to [lindex $change 2]"
      }
      lappend lines [format "%-8s %s, worst offset %.3f ns" $bank $action $error_now]
    }
    set top_mean [top_clock_mean $bank_libs]
  }

  lappend lines ""
  lappend lines {*}[bank_offset_lines "After the trim, bank register mean before the top's, ns" $banks $bank_libs $top_mean]
  write_report $report $lines
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# A leaf of the clock tree whose sinks lie far apart can still pass the
# tree's slew aim once routed: in run release_1 one buf_2 drove five registers spread over
# 200 um, at 0.269 ns slow and 163 ps typical. Each such driver of
# registers takes the next larger size of its kind until its registers meet
# the aim. The tree's inner nodes, whose sinks are buffers and clock gates,
# are left as built, since the check holds register pins alone.

proc size_clock_drivers {report} {
  set lines [list [format "%-40s %-16s %-16s %10s %10s" "Driver" "Was" "Now" "Before" "After"]]
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]] &&
                ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks [get_pins $pin]
      }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind size]} continue

    set before [tcl::mathfunc::max {*}[lmap pin $sinks { pin_slew $pin slow }]]
    if {$before <= $::clock_slew_aim_ns} continue

    set name [$driver getName]
    set cell [get_cells $name]
    set after $before
    foreach larger {4 8 16} {
      if {$larger <= $size} continue
      replace_cell $cell ${kind}_$larger
      set after [tcl::mathfunc::max {*}[lmap pin $sinks { pin_slew $pin slow }]]
      if {$after <= $::clock_slew_aim_ns} break
    }
    if {[get_property $cell ref_name] ne $master} {
      incr sized
    }
    lappend lines [format "%-40s %-16s %-16s %10.3f %10.3f" $name $master \
      [get_property $cell ref_name] $before $after]
  }
  lappend lines "$sized clock drivers sized"
  write_report $report $lines
}
