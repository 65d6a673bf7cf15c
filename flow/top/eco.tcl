# ============================================================================
# eco.tcl : timing repair of the routed top on sign-off parasitics
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(BANK_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(BANK_FAST_LIB)

# The stage that this round repairs and the one that it writes
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)

read_db $build/$from.odb
source $platform/setRC.tcl

source flow/common/parasitics.tcl
source flow/top/clock_latency.tcl
source flow/top/trim.tcl
estimate_cuts_from_lef $platform/lef/sg13g2_tech.lef

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The stage's wires as sign-off extracts them
read_signoff_parasitics $build/extract/$from

# scan_en and the BIST select stay free, as in the earlier stages, so that
# the shift and BIST paths get their hold repair in the same session.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" {u_bist.bist_en$*}] -filter "direction == output"]

# The port budgets asked the timer for clock arrivals, after which the
# nets keep the reduced models of that moment. The wires are read again.
read_signoff_parasitics $build/extract/$from

set_dont_use {
  sg13g2_decap_*  sg13g2_fill_*   sg13g2_antennanp  sg13g2_sighold
  sg13g2_lgcp_1   sg13g2_dfrbp_2  sg13g2_sdfbbp_*
  sg13g2_dlhq_*   sg13g2_dlhr_*   sg13g2_dlhrq_*    sg13g2_dllr_*   sg13g2_dllrq_*
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc report_to {name command} {
  tee -file $::build/reports/$name.rpt $command
}

proc report_corners {prefix} {
  foreach corner {slow fast} {
    report_to ${prefix}_${corner}_setup [list report_check_types -max_delay -recovery -corner $corner -digits 3]
    report_to ${prefix}_${corner}_hold  [list report_check_types -min_delay -removal -corner $corner -digits 3]
  }
  report_to ${prefix}_wns  {report_wns -digits 3}
  report_to ${prefix}_tns  {report_tns -digits 3}
  report_to ${prefix}_hold {report_worst_slack -min -digits 3}
}

report_corners ${to}_before
report_to ${to}_before_ports [list report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 4]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin_ns 0.02

# Hold is repaired to this slack, input paths against the SDC's minimum
# input delay included. The repair's own cells and the nets that it
# touches are timed on estimates here, and the input budgets count from
# a clock arrival chosen for two corners at once. In timing_correlation_1
# the first read the input paths up to 9.7 ps kinder than the extraction
# after the reroute, and the second 2.7 ps, so 30 ps leaves sign-off
# positive with room.
set hold_margin_ns  0.03

# Cells that the repair sizes, adds or moves, and their nets, are routed
# again; every other wire stays. Cell places and masters are noted first.
array set before {}
foreach inst [[ord::get_db_block] getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The earlier stages' slew aim of 0.6 ns is not set here. Held to it on
# the sign-off wires, slew repair put buffers on crossbar nets into banks
# 2 and 3 whose rerouted wires then carried 0.3 to 0.4 pF, and seven of
# the eight worst paths ran through them. Liberty's limits hold instead.
# In the second round, the buffers that the earlier repairs strung on the
# paths that still fail go first. Strings of the smallest buffers there, on
# the crossbar's select nets between the allocator and the write
# multiplexers, took 2.7 to 3.4 ns of the cycle, and the repair builds each
# of those nets again after they go. Taken out in the first round, with
# every failing path of the routed top, 287 buffers left the repair at
# -0.846 ns where it reached -0.26 ns without.
set path_buffers {}
if {$::env(ECO_UNBUFFER)} {
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]] && ![string match clkbuf* $name]} {
        dict set path_buffers $name 1
      }
    }
  }
}
puts "ECO: [dict size $path_buffers] buffers on failing paths taken out"

remove_fillers
global_route -start_incremental

# The last round sizes the banks' clock delay cells on these wires first,
# so that its repair sees the clocks that the layout keeps.
if {$::env(ECO_TRIM)} {
  trim_bank_clocks {u_bank0 u_bank1 u_bank2 u_bank3} \
    [dict create slow $::env(BANK_LIB) fast $::env(BANK_FAST_LIB)] $build/reports/${to}_trim.rpt
}

if {[dict size $path_buffers]} {
  remove_buffers {*}[dict keys $path_buffers]
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement

report_corners ${to}_repaired
report_to ${to}_repaired_ports [list report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 4]

# Hold slack of each input path at the fast corner, as the repair leaves
# it, against which the extraction after the reroute is compared
set file [open $build/reports/${to}_repaired_input_hold.txt w]
foreach end [find_timing_paths -path_delay min -from [all_inputs] -corner fast -group_path_count 1000000] {
  puts $file [format "%.4f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
close $file

set changed_nets {}
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells added, sized or moved, [dict size $changed_nets] nets given new guides"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

global_route -end_incremental

# Every signal wire is then routed again on the new guides. Routed again
# alone, the touched nets left 20 to 30 shorts beside bank 2's north-west
# corner, where the crossbar's wires turn into the band and no track is
# left to move them; a whole detailed route from the guides clears them,
# as the route stage does.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted signal nets routed again from the guides"

tee -variable ::route_messages [list detailed_route \
  -output_drc           $build/reports/${to}_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    Metal5 \
  -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $::route_messages]
if {![llength $counts]} {
  error "eco: the detailed route printed no violation count"
}
puts "ECO route: [lindex $counts end] violations left, see reports/${to}_drc.rpt"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The result is timed afresh on the sign-off extraction of this DEF, in a
# session for each mode and corner. The database and DEF are written
# before any extraction, which drops the router's patches.
write_db  $build/$to.odb
write_def $build/$to.def
