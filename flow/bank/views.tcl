# ============================================================================
# views.tcl : Liberty view of the bank, one corner
# ============================================================================

source flow/bank/setup.tcl

set corner [environment VIEW_CORNER slow]
if {$corner ni {slow typ fast}} {
    error "views: unknown corner '$corner'"
}

# A session with VIEW_SDC_MODE set writes that mode's constraints alone.
set sdc_mode [environment VIEW_SDC_MODE ""]
if {$sdc_mode ni {"" func shift mbist}} {
    error "views: unknown mode '$sdc_mode'"
}

# ----------------------------------------------------------------------------
# Libraries of the one corner
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top level.
array set corner_name {
    slow,cells  slow_1p08V_125C   slow,sram  slow_1p08V_125C
    typ,cells   typ_1p20V_25C     typ,sram   typ_1p20V_25C
    fast,cells  fast_1p32V_m40C   fast,sram  fast_1p32V_m55C
}
set cells_tag $corner_name($corner,cells)
set sram_tag  $corner_name($corner,sram)

read_liberty [view lib sg13g2_stdcell_$cells_tag.lib sg13g2_stdcell]
read_liberty [view lib ${tag_macro}_$sram_tag.lib sg13g2_sram]
read_liberty [view lib ${data_macro}_$sram_tag.lib sg13g2_sram]

# The placed bank is estimated from its placement. The routed bank is
# read with its tree propagated and the corner's own sign-off extraction,
# so that the top level sees the clock latency and wire delays that flat
# timing sees at that corner.
set stage  [environment VIEW_STAGE 3_place]
set folder [environment VIEW_FOLDER $build]
set routed [expr {$stage eq "6_final"}]
file mkdir $folder

read_db $build/$stage.odb

set corner_spef $build/extract/${stage}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Written by the timing tool with every name resolved, so that the
# constraints stand without the sign-off helper that the SDC sources.
if {$sdc_mode ne ""} {
    set ::SIGNOFF_MODE $sdc_mode
    set ::clock_tree_built $routed
    tee -variable ::sdc_messages -quiet [list read_sdc $sdc_file]
    puts -nonewline $::sdc_messages
    if {[regexp {WARNING} $::sdc_messages]} {
        error "views: the constraints do not read clean in $sdc_mode"
    }
    source $platform/setRC.tcl
    if {$routed} {
        read_spef $corner_spef
    } else {
        estimate_parasitics -placement
    }
    set mode_sdc $folder/dcache_bank_$sdc_mode.sdc
    write_sdc -digits 4 $mode_sdc
    puts "Constraints: $mode_sdc ($sdc_mode mode, $corner corner)"
    exit
}

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The model counts the driving cell of the clock port into every arc, and the
# top level drives the pins itself, so the func constraints are read again
# with their set_driving_cell lines left out.
set source [open $sdc_file r]
set text   [read $source]
close $source

set view_sdc $folder/views_$corner.sdc
set copy     [open $view_sdc w]
puts $copy "# Written by flow/bank/views.tcl from $sdc_file, without set_driving_cell"
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $copy
if {$dropped == 0} {
    error "views: no set_driving_cell line found in $sdc_file"
}

set ::SIGNOFF_MODE func
set ::clock_tree_built $routed
tee -variable ::sdc_messages -quiet [list read_sdc $view_sdc]
puts -nonewline $::sdc_messages
if {[regexp {WARNING} $::sdc_messages]} {
    error "views: the constraints do not read clean"
}

source $platform/setRC.tcl
if {$routed} {
    read_spef $corner_spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $folder/dcache_bank_$corner.lib
write_timing_model -library_name dcache_bank_$corner -cell_name dcache_bank $model

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "Timing view: $model ($corner corner, $dropped driver lines left out)"
