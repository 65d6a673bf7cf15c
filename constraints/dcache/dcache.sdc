# ============================================================================
# dcache.sdc : top level constraints for func, shift and mbist
# ============================================================================

# The mode comes from SIGNOFF_MODE (Tcl or environment), func by default.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist}} {
  error "dcache.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period(clk_core) 40.0
  set period(hclk)     40.0
  set period(tck)      40.0
} else {
  set period(clk_core) 8.573
  set period(hclk)     12.860
  set period(tck)      40.0
}

foreach clock {clk_core hclk tck} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode and scan_en are static in every mode, so they are held by case
# analysis. The BIST select is held in mbist alone.
switch $mode {
  func  { set test_mode 0; set scan_enable 0; set bist_select {} }
  shift { set test_mode 1; set scan_enable 1; set bist_select {} }
  mbist { set test_mode 0; set scan_enable 0; set bist_select 1 }
}

# test_mode is a static strap: 0 in operation and memory test, 1 for scan.
set_case_analysis $test_mode [get_ports test_mode]

# scan_en selects the shift path of every scan flop and opens every clock gate.
set_case_analysis $scan_enable [get_ports scan_en]

# The BIST select is the BIST controller's bist_en register, which drives every
# bank's bist_en pin and so the SRAMs' BIST_EN. A run starts from functional
# operation, and the register rises after the drain and falls after the March
# test, so func times it as a register, both edges included. mbist times the
# March test, through which it holds 1. In shift it is an ordinary scan flop.
if {$bist_select ne ""} {
  # Found by its own name, because repair buffers the net to the banks.
  set bist_register [get_cells -filter "ref_name =~ sg13g2_*df*" {u_bist.bist_en$*}]
  if {[llength $bist_register] != 1} {
    error "dcache.sdc: the BIST select register u_bist.bist_en is not found once"
  }
  set_case_analysis $bist_select [get_pins -of_objects $bist_register -filter "direction == output"]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Budget of a port: the specification's figure in func and mbist, 40% of the
# 40 ns period for every port in shift.
proc port_budget {figure clock} {
  if {$::mode eq "shift"} {
    return [expr {0.4 * $::period($clock)}]
  }
  return $figure
}

proc constrain_ports {clock figure inputs outputs} {
  set budget [port_budget $figure $clock]
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0     [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0     [get_ports $outputs]
  }
}

# ----------------------------------------------------------------------------
# clk_core: engine ports
# ----------------------------------------------------------------------------

constrain_ports clk_core 3.9 \
  {eng*_req_valid eng*_req_addr* eng*_req_wdata* eng*_req_mask* eng*_req_thread* eng*_req_op* eng*_rsp_ready} \
  {eng*_req_ready eng*_rsp_valid eng*_rsp_rdata* eng*_rsp_thread* eng*_rsp_status*}

# ----------------------------------------------------------------------------
# clk_core: memory interface
# ----------------------------------------------------------------------------

constrain_ports clk_core 3.4 \
  {mem_req_ready mem_fill_valid mem_fill_addr* mem_fill_data* mem_fill_last mem_wb_ready} \
  {mem_req_valid mem_req_addr* mem_fill_ready mem_wb_valid mem_wb_addr* mem_wb_data* mem_wb_last}

# ----------------------------------------------------------------------------
# clk_core: scan chains 0 to 10
# ----------------------------------------------------------------------------

set core_chains {}
set hclk_chains {}
for {set chain 0} {$chain < 12} {incr chain} {
  if {$chain < 11} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend hclk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

constrain_ports clk_core [expr {0.4 * $period(clk_core)}] \
  [lsearch -all -inline $core_chains scan_in*] [lsearch -all -inline $core_chains scan_out*]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite and scan chain 11
# ----------------------------------------------------------------------------

# hresetn is released in step with hclk by the fabric, so it is timed as an
# AHB input rather than as an asynchronous reset.
constrain_ports hclk 6.4 \
  {hsel haddr* htrans* hwrite hsize* hready hwdata* hresetn} \
  {hrdata* hreadyout hresp}

constrain_ports hclk [expr {0.4 * $period(hclk)}] \
  [lsearch -all -inline $hclk_chains scan_in*] [lsearch -all -inline $hclk_chains scan_out*]

# ----------------------------------------------------------------------------
# tck: JTAG
# ----------------------------------------------------------------------------

constrain_ports tck [expr {0.4 * $period(tck)}] {tms tdi} {tdo}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets arrive at the port edge with no clock of their own. The input
# delay of zero only places them in time, and the bound below is what counts.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock tck      0.0 [get_ports trst_n]

# rst_core_n is asserted without a clock and released through the reset
# synchroniser (bypassed in test mode). Its paths are bounded to half a core
# cycle instead of timed to an edge, and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] [expr {0.5 * $period(clk_core)}]
set_false_path -hold -from [get_ports rst_core_n]

# trst_n resets the TAP directly and is released with tms high, so the TAP
# stays in Test-Logic-Reset whatever the release edge. Its paths are bounded
# to the JTAG port budget and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.4 * $period(tck)}]
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk_core, hclk and tck come from separate sources. Every path between two of
# them ends at the first stage of a two-flop synchroniser or at handshake data
# that holds still while the synchronised request travels. The setup side is
# bounded to the faster period of the pair so that a value lands within one
# cycle of either clock. The hold side compares unrelated edges and is removed.

# AHB register access into the core domain (request, write data, address)
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $period(clk_core)
# Hold between unrelated hclk and clk_core edges has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Core register values and acknowledge back to the AHB side
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $period(clk_core)
# Hold between unrelated clk_core and hclk edges has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# BIST start from the TAP into the core domain
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core] $period(clk_core)
# Hold between unrelated tck and clk_core edges has no meaning
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# BIST busy, done and fail bits captured by the TAP
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck] $period(clk_core)
# Hold between unrelated clk_core and tck edges has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
