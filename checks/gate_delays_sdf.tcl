# ============================================================================
# gate_delays_sdf.tcl : SDF of one level at one corner
# ============================================================================

set_thread_count $::env(NUM_THREADS)

foreach lef $::env(SDF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_def $::env(SDF_DEF)

# A slash in a kept module's cell names is part of the name, so the SPEF is
# read with its own divider.
set file [open $::env(SDF_SPEF)]
set header [read $file 2000]
close $file
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
  error "gate_delays_sdf: $::env(SDF_SPEF) has no divider line"
}
sta::set_path_divider $divider
read_spef $::env(SDF_SPEF)
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Drivers, loads and arcs
# ----------------------------------------------------------------------------

# Ports as the level's constraints drive and load them. No clock is
# defined, so every slew, the clock tree's included, is propagated from the
# ports and no pin takes an ideal clock slew.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The timer leaves the flops' clear arcs (RESET_B to Q) out by default and
# the SDF then gives them no delay.
set ::sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Annotation of the parasitics
# ----------------------------------------------------------------------------

# A driver with loads but no wires would read far too fast, so it stops the
# run. Drivers of nothing, such as the tag SRAMs' unused read port, are
# listed.
report_parasitic_annotation -report_unannotated > $::env(SDF_OUT).annotation
set file [open $::env(SDF_OUT).annotation]
set annotation [split [read $file] \n]
close $file
set unannotated -1
set loaded {}
set unloaded {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} continue
  if {[regexp {^Found} $line]} {
    puts $line
    break
  }
  if {$unannotated < 0 || [string trim $line] eq ""} continue
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && $net ne "NULL" &&
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
if {$unannotated < 0} {
  error "gate_delays_sdf: report_parasitic_annotation printed no count"
}
foreach name $unloaded {
  puts "Without parasitics, driving nothing: $name"
}
puts "Drivers without parasitics: $unannotated, [llength $unloaded] of them driving nothing"
if {[llength $loaded]} {
  error "gate_delays_sdf: [llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
}

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

set raw $::env(SDF_OUT).raw
write_sdf -divider / -digits 4 $raw

# The simulation copy differs from the timer's file in three ways only.
#
# The SRAM views condition both events of a setup or hold check, and the
# byte mask on every access, while the kit's Verilog models condition the
# clock event alone and the mask on writes only. Each such row is given the
# model's form, so that it lands on the model's $setuphold; its value stays.
# Where the rising and falling data edges of a check have one value, the
# timer writes one row without an edge; the models hold a check for each
# edge, and the simulator leaves such a row unapplied (one hold row of a
# tag SRAM at the slow corner of release 2.0), so it is written as the two
# rows that it stands for, with its value.
#
# The SRAM views have no arc from the BIST clock to the read data, but the
# models have one of 1.0 ns. Both clock pins of every SRAM are on one net,
# and of two paths that start together the simulator takes the shorter, so
# the read data would follow each edge by 1.0 ns. The BIST clock's path
# therefore gets the functional clock's values.
#
# A hardened block placed in the level (SDF_DROP_CELLS) is a cell of its
# timing view here. Its delays inside come from its own SDF, applied to the
# instance, so the view's arcs and checks are left out. The wires of the
# level up to its pins stay.
set drop_cells [expr {[info exists ::env(SDF_DROP_CELLS)] ? $::env(SDF_DROP_CELLS) : {}}]

set source [open $raw]
set target [open $::env(SDF_OUT) w]
set block   {}
set celltype ""
set in_cell 0
set counts [dict create kept 0 dropped 0 sram_rows 0 sram_split 0 bist_paths 0]
while {[gets $source line] >= 0} {
  if {$line eq " (CELL"} {
    set in_cell 1
    set block [list $line]
    continue
  }
  if {!$in_cell} {
    puts $target $line
    continue
  }
  regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> celltype
  set rows [list $line]
  if {[string match RM_IHPSG13_* $celltype] &&
      [regexp {^(\s*)\((SETUP|HOLD) \(COND (\S+) ([^()\s]+)\) (.*)$} $line -> indent check cond pin rest]} {
    set rows [list "${indent}($check (COND $cond (posedge $pin)) $rest" \
                   "${indent}($check (COND $cond (negedge $pin)) $rest"]
    dict incr counts sram_split
  }
  set edited_rows {}
  foreach row $rows {
    if {[string match RM_IHPSG13_* $celltype] && [regexp {^\s*\((SETUP|HOLD) \(COND} $row]} {
      set edited [regsub {\((SETUP|HOLD) \(COND \S+ (\((pos|neg)edge [^()]+\))\)} $row {(\1 \2}]
      set edited [regsub {(_BM\[[0-9]+\]\)) \(COND (\S*)_RW_ACCESS } $edited {\1 (COND \2_W_ACCESS }]
      if {$edited ne $row} {
        dict incr counts sram_rows
      }
      set row $edited
    }
    lappend edited_rows $row
  }
  lappend block {*}$edited_rows
  if {[string match RM_IHPSG13_* $celltype] &&
      [regexp {^(\s*)\(IOPATH ([AB])_CLK ([AB]_DOUT\[[0-9]+\]) (.*)$} $line -> indent port pin values]} {
    lappend block "${indent}(IOPATH ${port}_BIST_CLK $pin $values"
    dict incr counts bist_paths
  }
  if {$line eq " )"} {
    set in_cell 0
    if {$celltype in $drop_cells} {
      dict incr counts dropped
    } else {
      dict incr counts kept
      puts $target [join $block \n]
    }
    set celltype ""
  }
}
close $source
close $target

if {$in_cell} {
  error "gate_delays_sdf: $raw ends inside a cell"
}
puts [format "SDF %s: %d cells written, %d block cells left out, %d SRAM check rows in the model's form, %d SRAM rows without an edge split in two, %d BIST read paths added" \
        $::env(SDF_OUT) [dict get $counts kept] [dict get $counts dropped] [dict get $counts sram_rows] \
        [dict get $counts sram_split] [dict get $counts bist_paths]]

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# The level's port budgets count from the mean clock arrival at its
# registers, so a testbench that drives and samples the ports on the clock
# at the pin must see that clock as early as this. It is timed after the
# SDF is written, with the level's functional constraints and no derates.
if {[info exists ::env(SDF_ARRIVAL_SDC)] && $::env(SDF_ARRIVAL_SDC) ne ""} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDF_ARRIVAL_SDC)
  unset_timing_derate
  set target [open $::env(SDF_OUT).arrival w]
  foreach clock $::env(SDF_ARRIVAL_CLOCKS) {
    set arrival [mean_clock_arrival $clock]
    puts $target [format "%s %.4f" $clock $arrival]
    puts [format "Mean clock arrival at the registers: %s %.4f ns" $clock $arrival]
  }
  close $target
}
