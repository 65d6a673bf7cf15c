# ============================================================================
# dcache_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/dcache_bank.limits.toml"
design  = "designs/dcache_bank.json"

# The routed bank: the final database's DEF and the GDS streamed from it
[files]
synth = "build/dcache_bank/1_synth.v"
def   = "build/dcache_bank/6_final.def"
gds   = "build/dcache_bank/6_final.gds"

# Releases 2.1 and 2.2 change release 2.0's final bank in metal alone: the
# same cells in the same places, fill included, with the same pins,
# outline and ports.
[frozen]
start  = "build/base/src/build/dcache_bank/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "releases 2.1 and 2.2 are metal-only revisions of release 2.0, whose routed layouts flow/base.mk rebuilds from commit f72fccb"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dcache_bank/dcache_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcache_bank/dcache_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dcache_bank/dcache_bank.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets of the partition, from the top level's floorplan
# ----------------------------------------------------------------------------

# Every port shifts at 40% of the 40 ns scan period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Crossbar write ports: allocator and crossbar at the corner, then the L
[[timing.port]]
name     = ["wr0_*", "wr1_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 3.8]

# Landing credit from the corner's credit register
[[timing.port]]
name     = ["rsp_credit"]
modes    = ["func", "mbist"]
input_ns = [0.0, 4.3]

# Root clock gate enable, from the port buffers at the corner
[[timing.port]]
name     = ["wake"]
modes    = ["func", "mbist"]
input_ns = [0.0, 5.0]

# Fill beats and credits from the band's east end
[[timing.port]]
name     = ["fill_valid", "fill_line*", "fill_data*", "fill_last", "miss_credit", "wb_credit"]
modes    = ["func", "mbist"]
input_ns = [0.0, 5.0]

# Registered controls from the corner
[[timing.port]]
name     = ["rst_n", "drain", "bist_en", "bist_addr*", "bist_men", "bist_wen", "bist_ren", "bist_pattern", "bist_compare", "bist_clear", "test_mode", "scan_en"]
modes    = ["func", "mbist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Response into the corner's landing buffer
[[timing.port]]
name      = ["rsp_valid", "rsp_port*", "rsp_thread*", "rsp_status*", "rsp_rdata*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 4.0]

# Other registered outputs
[[timing.port]]
name      = ["miss_valid", "miss_line*", "wb_start", "wb_line*", "wb_valid", "wb_data*", "wb_last", "fill_ready", "drained", "ready", "bist_fail*", "evt_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 6.0]

# Issue strobe, registered in the bank and again at the corner
[[timing.port]]
name      = ["issue"]
modes     = ["func", "mbist"]
output_ns = [0.0, 4.2]
