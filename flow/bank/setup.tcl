# ============================================================================
# setup.tcl : paths, libraries and stage procedures of the bank flow
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set pdk_root   [environment PDK_ROOT /opt/pdk]
set flow_home  [environment FLOW_HOME /opt/orfs/flow]
set kit        $pdk_root/ihp-sg13g2/libs.ref
set platform   $flow_home/platforms/ihp-sg13g2
set build      [environment BANK_BUILD build/dcache_bank]
set sdc_file   [environment BANK_SDC constraints/dcache_bank/dcache_bank.sdc]
set netlist    [environment BANK_NETLIST $build/1_synth.v]

# Views as sign-off reads them: the flow platform's copy where it has one,
# else the kit's own.
proc view {kind name library} {
    set copy $::platform/$kind/$name
    if {[file exists $copy]} {
        return $copy
    }
    return $::kit/$library/$kind/$name
}

set tech_lef   [view lef sg13g2_tech.lef sg13g2_stdcell]
set cell_lefs  [list \
    [view lef sg13g2_stdcell.lef sg13g2_stdcell] \
    [view lef $tag_macro.lef sg13g2_sram] \
    [view lef $data_macro.lef sg13g2_sram]]
set slow_libs  [list \
    [view lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell] \
    [view lib ${tag_macro}_slow_1p08V_125C.lib sg13g2_sram] \
    [view lib ${data_macro}_slow_1p08V_125C.lib sg13g2_sram]]
set fast_libs  [list \
    [view lib sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell] \
    [view lib ${tag_macro}_fast_1p32V_m55C.lib sg13g2_sram] \
    [view lib ${data_macro}_fast_1p32V_m55C.lib sg13g2_sram]]

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------

# Opens the netlist for the first stage, else the database of the stage before.
proc open_stage {previous} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    if {$previous eq "netlist"} {
        read_lef $::tech_lef
        foreach lef $::cell_lefs {
            read_lef $lef
        }
        read_verilog $::netlist
        link_design dcache_bank
    } else {
        read_db $::build/$previous.odb
    }
    source $::platform/setRC.tcl
}

# Opens the database of the stage before with the slow and the fast corner,
# for the stages that repair hold.
proc open_stage_corners {previous} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::build/$previous.odb
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

# Reads the SDC in the main mode. Any warning while reading, such as a
# name that matches nothing, stops the flow.
proc read_constraints {} {
    set ::SIGNOFF_MODE func
    tee -variable ::sdc_messages -quiet [list read_sdc $::sdc_file]
    puts -nonewline $::sdc_messages
    if {[regexp {WARNING} $::sdc_messages]} {
        error "the constraints do not read clean"
    }
}

# Removes a net that nothing reads any more, with the tie cell that drove it.
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

proc report_to {name command} {
    tee -file $::build/reports/$name.rpt $command
}

# Setup and hold at each corner, after a repair step
proc report_corners {stage} {
    report_to ${stage}_wns  {report_wns -digits 3}
    report_to ${stage}_tns  {report_tns -digits 3}
    report_to ${stage}_hold {report_worst_slack -min -digits 3}
    foreach corner {slow fast} {
        report_to ${stage}_${corner}_setup [list report_check_types -max_delay -recovery -corner $corner -digits 3]
        report_to ${stage}_${corner}_hold  [list report_check_types -min_delay -removal -corner $corner -digits 3]
    }
}
