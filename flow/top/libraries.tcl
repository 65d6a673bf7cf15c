# ============================================================================
# libraries.tcl : timing views and paths shared by every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)

set_thread_count $::env(NUM_THREADS)

source flow/top/settings.tcl

# Slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(BANK_LIB)

# Earlier stages come back from the tool's own database
proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
}
