# ============================================================================
# views.tcl : abstract and timing view of the routed top, one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set folder   $::env(VIEWS_FOLDER)
set corner   $::env(VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)
file mkdir $folder

# ----------------------------------------------------------------------------
# Libraries of the one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold misses at the next level up.
array set cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
if {![info exists cell_corner($corner)]} {
  error "views: unknown corner '$corner'"
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $::env(BANK_VIEWS)/dcache_bank_$corner.lib

read_db $build/6_final.odb
source flow/top/outline.tcl

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The model counts a port's driving cell into every arc, and the chip
# drives the pins itself, so the func constraints are read again without
# their set_driving_cell lines.
set source [open $::env(TOP_SDC) r]
set text   [read $source]
close $source
set view_sdc $folder/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy "# Written by flow/top/views.tcl from $::env(TOP_SDC), without set_driving_cell"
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
  error "views: no set_driving_cell line found in $::env(TOP_SDC)"
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
read_spef $build/6_final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $folder/dcache_$corner.lib
write_timing_model -library_name dcache_$corner -cell_name dcache $model
puts "Timing view: $model ($corner corner, $dropped driver lines left out)"

# ----------------------------------------------------------------------------
# Abstract, once, with the slow view
# ----------------------------------------------------------------------------

# The notch is closed to the router inside the block, but it is the memory
# controller's place, so those blockages stay out of the abstract. Its
# blockages follow the block's own shapes instead of covering whole layers.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [ord::microns_to_dbu $notch_x] && [$box yMin] >= [ord::microns_to_dbu $notch_y]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed == 0} {
    error "views: no blockage of the notch was found"
  }
  write_abstract_lef $folder/dcache.lef
  puts "Abstract: $folder/dcache.lef, $removed notch blockages left out"
}
