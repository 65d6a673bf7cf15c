# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_SOURCES]
set blackboxes [setting SYNTH_BLACKBOXES none]
set kept       [setting SYNTH_KEEP_HIERARCHY none]
set sdc        [setting SYNTH_SDC]
set netlist    [setting SYNTH_NETLIST]
set reports    [setting SYNTH_REPORTS]
set threads    [setting SYNTH_THREADS 4]
set libraries  [setting SYNTH_LIBS]
set lefs       [setting SYNTH_LEFS]
set sdc_dirs   [setting SYNTH_SDC_DIRS /opt/signoff]

file mkdir $reports
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first Liberty sets the units.
read_liberty {*}$libraries
read_lef {*}$lefs

# Scan flops are swapped in after the floorplan, pads and fill belong to
# other steps, and lgcp has no test enable. dfrbp_2 is barred as in the
# kit's own flow settings.
set_dont_use -quiet {
    sg13g2_sdfrbp_*  sg13g2_sdfrbpq_*  sg13g2_sdfbbp_*
    sg13g2_decap_*   sg13g2_fill_*     sg13g2_antennanp
    sg13g2_sighold   sg13g2_lgcp_1     sg13g2_dfrbp_2
    sg13g2_dlhq_*    sg13g2_dlhr_*     sg13g2_dlhrq_*
    sg13g2_dllr_*    sg13g2_dllrq_*
    sg13g2_IOPad*    sg13g2_Filler*
}

# The clock-gate wrapper instantiates slgcp, which the library marks dont_use.
unset_dont_use sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, their polarity and their constant or equal
# twins, so that the register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set read_options [list -top $top]
if {$blackboxes ne "none"} {
    foreach box $blackboxes {
        lappend read_options -blackbox $box
    }
}
# Modules that the layout places by name keep their own level.
if {$kept ne "none"} {
    set_keep_hierarchy {*}$kept
}
read_rtl {*}$read_options {*}$sources
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE func
set sdc_options {}
foreach folder $sdc_dirs {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $reports/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                 > $reports/results.rpt
report_estimate                > $reports/estimate.rpt
report_cell_usage              > $reports/cell_usage.rpt
report_design_area             > $reports/area.rpt
report_checks -path_count 20   > $reports/checks.rpt
report_checks -unconstrained -path_count 5 > $reports/unconstrained.rpt
report_self_check              > $reports/self_check.rpt
write_register_record          $reports/registers.txt
write_netlist                  $netlist
