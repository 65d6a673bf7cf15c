# ============================================================================
# dcache_bank.sdc : bank partition constraints for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift mbist}} {
    error "dcache_bank.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 8.573
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes SCD and every clock
# gate is open. In func and mbist scan_en stays free and is timed as an
# input, which also times its tree into the SCE pins.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set crossbar_inputs [get_ports {wr0_* wr1_*}]
set pop_inputs      [get_ports rsp_ready]
set wake_inputs     [get_ports wake]
set memory_inputs   [get_ports {fill_valid fill_line* fill_data* fill_last miss_credit wb_credit}]
set control_inputs  [get_ports {rst_n drain bist_en bist_addr* bist_men bist_wen bist_ren
                                bist_pattern bist_compare bist_clear}]
set test_inputs     [get_ports {test_mode scan_en}]
set scan_inputs     [get_ports scan_in*]
set scan_outputs    [get_ports scan_out*]
set credit_outputs  [get_ports issue]
set bank_outputs    [get_ports {rsp_valid rsp_port* rsp_thread* rsp_status* rsp_rdata*
                                miss_valid miss_line* wb_start wb_line* wb_valid wb_data* wb_last
                                fill_ready drained ready bist_fail* evt_*}]

if {$mode eq "shift"} {

    # Scan shift: 40% of the 40 ns period on every port
    set shift_budget [expr {0.4 * $period}]
    set_input_delay  {*}$outside -max $shift_budget [all_inputs -no_clocks]
    set_input_delay  {*}$outside -min 0.0           [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $shift_budget [all_outputs]
    set_output_delay {*}$outside -min 0.0           [all_outputs]

} else {

    # Crossbar write ports (wr0_*, wr1_*)
    #   corner register clock to output           0.5
    #   allocator, two iterations                  2.3
    #   crossbar select of 107 bits                0.8
    #   repeated wire across the L, up to 3.3 mm   1.5
    #   margin for the top                         0.5
    #   arrival at the bank pin                    5.6  (bank keeps 2.7)
    set_input_delay {*}$outside -max 5.6 $crossbar_inputs
    set_input_delay {*}$outside -min 0.0 $crossbar_inputs

    # Response pop (rsp_ready), same cycle as the corner takes the head
    #   bank rsp_valid at its pin                  2.0  (output budget below)
    #   wire to the corner                         1.4
    #   output buffer choice of two heads          1.3
    #   wire back to the bank                      1.4
    #   arrival at the bank pin                    6.2  (bank keeps 2.1)
    set_input_delay {*}$outside -max 6.2 $pop_inputs
    set_input_delay {*}$outside -min 0.0 $pop_inputs

    # Wake (wake), OR of the port input buffers into the root clock gate
    #   corner register clock to output            0.5
    #   OR over 24 buffer entries                  0.7
    #   repeated wire across the L                 1.5
    #   margin for the top                         1.6
    #   arrival at the bank pin                    4.3
    # The bank keeps 4.0 ns because the gate's clock pin sits ahead of the
    # tree below it, so its check loses that latency against the mean.
    set_input_delay {*}$outside -max 4.3 $wake_inputs
    set_input_delay {*}$outside -min 0.0 $wake_inputs

    # Memory side (fill_*, miss_credit, wb_credit), from the band's east end
    #   skid buffer or queue register              0.5
    #   bank select on line[1:0]                   0.4
    #   repeated wire, up to two bank widths       1.8
    #   margin for the top                         1.8
    #   arrival at the bank pin                    4.5  (bank keeps 3.8)
    set_input_delay {*}$outside -max 4.5 $memory_inputs
    set_input_delay {*}$outside -min 0.0 $memory_inputs

    # Reset, drain and BIST broadcast (rst_n, drain, bist_*), registered
    # in the corner and spread to four banks
    #   corner register clock to output            0.5
    #   broadcast tree across the L                2.0
    #   margin for the top                         1.0
    #   arrival at the bank pin                    3.5  (bank keeps 4.8)
    set_input_delay {*}$outside -max 3.5 $control_inputs
    set_input_delay {*}$outside -min 0.0 $control_inputs

    # Static test inputs, timed like the broadcast so that the scan_en tree
    # into every SCE pin has a bound
    set_input_delay {*}$outside -max 3.5 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs

    # Queue credit (issue), the bank's issue decision from its own
    # registers, registered in the corner
    #   bank registers, decision and wire to pin   3.5
    #   repeated wire across the L                 1.5
    #   corner register setup and margin           3.3
    #   left to the top                            4.8
    set_output_delay {*}$outside -max 4.8 $credit_outputs
    set_output_delay {*}$outside -min 0.0 $credit_outputs

    # Registered outputs leave early
    #   bank register clock to output and wire     1.7
    #   left to the top                            6.6
    set_output_delay {*}$outside -max 6.6 $bank_outputs
    set_output_delay {*}$outside -min 0.0 $bank_outputs

    # Scan ports: 40% of the period, as at the top level
    set scan_budget [expr {0.4 * $period}]
    set_input_delay  {*}$outside -max $scan_budget $scan_inputs
    set_input_delay  {*}$outside -min 0.0          $scan_inputs
    set_output_delay {*}$outside -max $scan_budget $scan_outputs
    set_output_delay {*}$outside -min 0.0          $scan_outputs
}
