# ============================================================================
# metal_patch.tcl : release 2.2 top level, rewired in metal
# ============================================================================

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# The wrapper's value comes from the RTL. Each bit whose net is on the
# other tie of its pair than the value asks is moved to the right one.
set file [open rtl/lib/revision_ties.sv]
set source [read $file]
close $file
if {![regexp {VALUE\s*=\s*4'd(\d+)} $source -> revision_value]} {
  error "eco: no revision value in rtl/lib/revision_ties.sv"
}

set block [ord::get_db_block]
for {set bit 0} {$bit < 4} {incr bit} {
  set high "u_revision.g_bit\[$bit\].u_high"
  set low  "u_revision.g_bit\[$bit\].u_low"
  set wanted [expr {($revision_value >> $bit) & 1}]
  set driver [expr {$wanted ? $high : $low}]
  set other  [expr {$wanted ? $low : $high}]
  set loads 0
  foreach iterm [[[[$block findInst $driver] findITerm [expr {$wanted ? "L_HI" : "L_LO"}]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    eco_swap_outputs $driver $other
    puts "ECO: revision bit $bit moved to $driver"
  }
}

# A net that the patch names must be in the base, because eco_gate makes
# any net it does not find.
proc base_net {name} {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    error "eco: no net $name in the base"
  }
  return $name
}

# ----------------------------------------------------------------------------
# STATUS core ready, group 27
# ----------------------------------------------------------------------------

# Bit 0 of the read snapshot takes the ports' accept term. Its complement
# (no bank unready and no BIST run) is one OR gate beside the bridge, and
# the status select's AOI takes it inverted in place of the banks' ready.
set accept_n [eco_pin_net _25472_ X]
eco_gate spare_g27_inv0 {A $accept_n} status_core_ready
eco_connect _19138_ B2 status_core_ready

# ----------------------------------------------------------------------------
# Clock gates shut in reset, groups 16 and 17
# ----------------------------------------------------------------------------

# Each gate's old enable is enable || !reset, so enable && reset is that
# term and the reset together: a NAND and an inverter, or a multiplexer
# whose select and low input are both the reset. Each reset is taken from
# a branch of its tree with room under the fanout limit of 8.
set payload_or [eco_pin_net u_ahb.u_gate_payload.u_cell GATE]
eco_gate spare_g16_nand1 {A $payload_or B [base_net net2616]} ahb_payload_gate_n
eco_gate spare_g16_inv1  {A ahb_payload_gate_n} ahb_payload_gate
eco_connect u_ahb.u_gate_payload.u_cell GATE ahb_payload_gate

set mask_reset [eco_pin_net _19057_ B1]
set mask_or    [eco_pin_net u_ahb.u_gate_mask.u_cell GATE]
eco_gate spare_g16_nand0 {A $mask_or B $mask_reset} ahb_mask_gate_n
eco_gate spare_g16_inv0  {A ahb_mask_gate_n} ahb_mask_gate
eco_connect u_ahb.u_gate_mask.u_cell GATE ahb_mask_gate

set core_reset [eco_pin_net {u_reg_bridge.acknowledge$_DFF_PP0_} RESET_B]
set data_or    [eco_pin_net u_reg_bridge.u_gate_data.u_cell GATE]
eco_gate spare_g17_mux {A0 $core_reset A1 $data_or S $core_reset} bridge_data_gate
eco_connect u_reg_bridge.u_gate_data.u_cell GATE bridge_data_gate

# ----------------------------------------------------------------------------
# TAP view of busy and done, groups 17, 22, 27 and 73
# ----------------------------------------------------------------------------

# Both synchronised bits are copied once more, and the view follows them
# only when neither copy differs. The view's done replaces the
# synchronised done at done_view and at the fail bits' load and clear.
set busy_seen [eco_pin_net {u_tap.u_busy_sync.stage2_q$_DFF_PN0_} Q]
set done_seen [eco_pin_net {u_tap.u_done_sync.stage2_q$_DFF_PN0_} Q]
set done_view [eco_pin_net {u_tap.done_view$_DFF_PN0_} Q]

# The TAP's leaf nets of the tck tree are full, so the spare buffer of
# group 17 makes one more leaf from the level above them. The reset comes
# from the branch of the trst_n tree with the fewest loads.
eco_gate spare_g17_buf {A [base_net clknet_3_3__f_tck]} tap_view_clock
set tap_clock tap_view_clock
set tap_reset [base_net net2666]

proc tap_flop {spare data out} {
  set scan_data   [eco_pin_net $spare SCD]
  set scan_enable [eco_pin_net $spare SCE]
  eco_gate $spare {D $data SCD $scan_data SCE $scan_enable CLK $::tap_clock RESET_B $::tap_reset} $out
}

tap_flop spare_g17_flop0 $busy_seen tap_busy_last
tap_flop spare_g17_flop1 $done_seen tap_done_last
eco_gate spare_g17_xor {A $busy_seen B tap_busy_last} tap_busy_moved
eco_gate spare_g27_xor {A $done_seen B tap_done_last} tap_done_moved
eco_gate spare_g17_nor {A tap_busy_moved B tap_done_moved} tap_status_steady

eco_gate spare_g73_mux {A0 tap_busy_view A1 $busy_seen S tap_status_steady} tap_busy_next
tap_flop spare_g27_flop0 tap_busy_next tap_busy_view
eco_connect _19998_ B2 tap_busy_view

eco_gate spare_g22_mux {A0 $done_view A1 $done_seen S tap_status_steady} tap_done_next
foreach {inst pin} {u_tap.done_view$_DFF_PN0_ D _19842_ B_N _19843_ B _19849_ B_N} {
  eco_connect $inst $pin tap_done_next
}
