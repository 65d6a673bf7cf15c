# ============================================================================
# views.tcl : abstract, timing view or mode constraints of the routed top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set folder   $::env(VIEWS_FOLDER)
set corner   $::env(VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)
file mkdir $folder

# A session with VIEW_SDC_MODE set writes that mode's constraints alone.
set sdc_mode ""
if {[info exists ::env(VIEW_SDC_MODE)]} {
  set sdc_mode $::env(VIEW_SDC_MODE)
}
if {$sdc_mode ni {"" func shift mbist}} {
  error "views: unknown mode '$sdc_mode'"
}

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

# The corner's own sign-off extraction
set corner_spef $build/extract/6_final_$corner.spef

proc read_constraints {file mode} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $file
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Written by the timing tool with every name resolved, so that the
# constraints stand without the sign-off helper that the SDC sources.
if {$sdc_mode ne ""} {
  read_constraints $::env(TOP_SDC) $sdc_mode
  source $platform/setRC.tcl
  read_spef $corner_spef
  set mode_sdc $folder/dcache_$sdc_mode.sdc
  write_sdc -digits 4 $mode_sdc
  puts "Constraints: $mode_sdc ($sdc_mode mode, $corner corner)"
  exit
}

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

read_constraints $view_sdc func
source $platform/setRC.tcl
read_spef $corner_spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $folder/dcache_$corner.lib
write_timing_model -library_name dcache_$corner -cell_name dcache $model
puts "Timing view: $model ($corner corner, $dropped driver lines left out)"

# ----------------------------------------------------------------------------
# Abstract, once, with the slow view
# ----------------------------------------------------------------------------

if {$corner ne "slow"} {
  exit
}

set abstract $folder/dcache.lef
write_abstract_lef $abstract

# The notch is the memory controller's place, but the abstract's
# blockages are drawn over the block's bounding box. Every blockage is
# therefore cut back to the L: the part south of the notch and the part
# west of it stay.
set outline [[[ord::get_db_block] getDieAreaPolygon] getPoints]
if {[llength $outline] != 6} {
  error "views: the die outline has [llength $outline] vertices, not the six of an L"
}
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set die_x0 [tcl::mathfunc::min {*}$xs]
set die_y0 [tcl::mathfunc::min {*}$ys]
set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::max {*}$ys]
if {[lsearch -exact $outline [list $die_x1 $die_y1]] >= 0} {
  error "views: the die's north-east corner is not notched"
}
set inner {}
foreach point $outline {
  lassign $point x y
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    lappend inner $point
  }
}
if {[llength $inner] != 1} {
  error "views: the die outline has [llength $inner] inner corners, not one"
}
set notch_x [ord::dbu_to_microns [lindex $inner 0 0]]
set notch_y [ord::dbu_to_microns [lindex $inner 0 1]]
set die_x1  [ord::dbu_to_microns $die_x1]
set die_y1  [ord::dbu_to_microns $die_y1]

set lef_file [open $abstract r]
set lef_text [read $lef_file]
close $lef_file

set lines {}
set in_obs 0
set cut 0
set removed 0
foreach line [split $lef_text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend lines $line
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {!$in_obs} {
    lappend lines $line
    continue
  }
  if {[regexp {^\s*LAYER\s+\S+\s*;} $line]} {
    lappend lines $line
    continue
  }
  if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> lead x0 y0 x1 y1 tail]} {
    if {[regexp {^\s*(POLYGON|RECT|VIA)\M} $line]} {
      error "views: the abstract's blockage '[string trim $line]' cannot be cut back"
    }
    lappend lines $line
    continue
  }
  if {$x1 <= $notch_x || $y1 <= $notch_y} {
    lappend lines $line
    continue
  }
  set pieces {}
  if {$y0 < $notch_y} {
    lappend pieces [list $x0 $y0 $x1 $notch_y]
  }
  if {$x0 < $notch_x} {
    lappend pieces [list $x0 [expr {max($y0, $notch_y)}] $notch_x $y1]
  }
  if {[llength $pieces]} { incr cut } else { incr removed }
  foreach piece $pieces {
    lappend lines "$lead[join [lmap value $piece { format %.3f $value }] { }]$tail"
  }
}

# A layer whose every blockage lay in the notch loses its LAYER line too.
set kept {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set next [lindex $lines [expr {$index + 1}]]
  if {[regexp {^\s*LAYER\s+\S+\s*;} $line] && ([regexp {^\s*LAYER\s+\S+\s*;} $next] || [regexp {^\s*END\s*$} $next])} {
    continue
  }
  lappend kept $line
}

set lef_file [open $abstract w]
puts -nonewline $lef_file [join $kept "\n"]
close $lef_file

# The notch must come out free of every blockage.
set in_obs 0
foreach line $kept {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
      && $x1 > $notch_x && $y1 > $notch_y && $x0 < $die_x1 && $y0 < $die_y1} {
    error "views: the abstract still has a blockage in the notch: [string trim $line]"
  }
}
puts "Abstract: $abstract, notch from ($notch_x $notch_y) free, $cut blockages cut back, $removed left out"
