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
# test_mode is a static strap, as at the top level. In shift the bank's
# reset bypasses its reset stage; otherwise only the stage's flop takes
# rst_n across the L.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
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
set landing_inputs  [get_ports rsp_credit]
set wake_inputs     [get_ports wake]
set memory_inputs   [get_ports {fill_valid fill_line* fill_data* fill_last miss_credit wb_credit}]
set control_inputs  [get_ports {rst_n drain bist_en bist_addr* bist_men bist_wen bist_ren
                                bist_pattern bist_compare bist_clear}]
set test_inputs     [get_ports {test_mode scan_en}]
set scan_inputs     [get_ports scan_in*]
set scan_outputs    [get_ports scan_out*]
set credit_outputs  [get_ports issue]
set response_outputs [get_ports {rsp_valid rsp_port* rsp_thread* rsp_status* rsp_rdata*}]
set bank_outputs    [get_ports {miss_valid miss_line* wb_start wb_line* wb_valid wb_data* wb_last
                                fill_ready drained ready bist_fail* evt_*}]

if {$mode eq "shift"} {

    # Scan shift: 40% of the 40 ns period on every port
    set shift_budget [expr {0.4 * $period}]
    set_input_delay  {*}$outside -max $shift_budget [all_inputs -no_clocks]
    set_input_delay  {*}$outside -min 0.0           [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $shift_budget [all_outputs]
    set_output_delay {*}$outside -min 0.0           [all_outputs]

} else {

    # Each budget below lies between the latest arrival at the placed top
    # (top runs 4 and 5, ideal clocks) and the time that the placed bank
    # needs from its pin to a register, setup included, when held to that
    # budget. Both count from the mean register clock, out of the
    # 8.313 ns that the period leaves after the setup uncertainty. Where
    # the two together exceed 8.313 ns, the budget splits the excess evenly
    # and both sides miss it by their half.

    # Crossbar write ports (wr0_*, wr1_*), from the corner's crossbar
    # output registers
    #   top, register and wire across the L        1.78
    #   bank, bypass into the tag SRAM address     2.50
    #   room left                                  4.03
    #   budget                                     3.8
    set_input_delay {*}$outside -max 3.8 $crossbar_inputs
    set_input_delay {*}$outside -min 0.0 $crossbar_inputs

    # Landing credit (rsp_credit), from the corner's credit register into
    # the bank's capture register
    #   top, register and wire across the L        1.78
    #   bank, pin to register                      1.51
    #   room left                                  5.02
    #   budget                                     4.3
    set_input_delay {*}$outside -max 4.3 $landing_inputs
    set_input_delay {*}$outside -min 0.0 $landing_inputs

    # Root clock gate inputs. The gate's clock pin sits about 1.44 ns ahead
    # of the mean register clock, because the tree hangs below it, and the
    # gate takes its setup there. The routed bank missed by 0.47 ns with
    # these inputs at 5.9 ns, so they must arrive by about 5.4 ns; 5.0 ns
    # keeps 0.4 ns in hand. The top's own arrivals lie at 3.1 to 5.6 ns.

    # Wake (wake), OR of the port input buffers
    #   top arrival                                4.48 to 5.29
    #   budget                                     5.0
    set_input_delay {*}$outside -max 5.0 $wake_inputs
    set_input_delay {*}$outside -min 0.0 $wake_inputs

    # Memory side (fill_*, miss_credit, wb_credit), from the band's east end
    #   top arrival                                3.09 to 5.36
    #   budget                                     5.0
    set_input_delay {*}$outside -max 5.0 $memory_inputs
    set_input_delay {*}$outside -min 0.0 $memory_inputs

    # Reset, drain and BIST broadcast (rst_n, drain, bist_*), registered
    # in the corner and spread to four banks
    #   top arrival                                5.32 to 5.60
    #   budget                                     5.0
    set_input_delay {*}$outside -max 5.0 $control_inputs
    set_input_delay {*}$outside -min 0.0 $control_inputs

    # Static test inputs, timed like the broadcast so that the scan_en tree
    # into every SCE pin has a bound
    set_input_delay {*}$outside -max 5.8 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs

    # Queue credit (issue), from the bank's issue register into the
    # corner's issued register
    #   bank register to the pin                   1.02
    #   top, wire and setup                        1.68
    #   room left                                  5.61
    #   left to the top                            4.2
    set_output_delay {*}$outside -max 4.2 $credit_outputs
    set_output_delay {*}$outside -min 0.0 $credit_outputs

    # Response (rsp_*), from the edge-7 registers through registered
    # selects into the corner's landing buffer
    #   bank, registers, selects and wire          2.80
    #   top, wire and landing buffer setup         1.93
    #   room left                                  3.58
    #   left to the top                            4.0
    set_output_delay {*}$outside -max 4.0 $response_outputs
    set_output_delay {*}$outside -min 0.0 $response_outputs

    # Other registered outputs, of which fill_ready is the latest
    #   bank register clock to output              2.10
    #   top, fill_ready into the fill router       4.70
    #   room left                                  1.51
    #   left to the top                            6.0
    set_output_delay {*}$outside -max 6.0 $bank_outputs
    set_output_delay {*}$outside -min 0.0 $bank_outputs

    # Scan ports: 40% of the period, as at the top level
    set scan_budget [expr {0.4 * $period}]
    set_input_delay  {*}$outside -max $scan_budget $scan_inputs
    set_input_delay  {*}$outside -min 0.0          $scan_inputs
    set_output_delay {*}$outside -max $scan_budget $scan_outputs
    set_output_delay {*}$outside -min 0.0          $scan_outputs
}
