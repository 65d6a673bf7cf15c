# ============================================================================
# dcache_bank_eco.toml : sign-off configuration of the release 1.1 bank ECO
# ============================================================================

# A variant of the bank, so that it takes the bank's locked limits
include = "signoff/dcache_bank.limits.toml"
name    = "dcache_bank-eco"
design  = "build/eco/dcache_bank.json"

# The ECO on the release's routed bank: the synthesized 1.1 netlist, and
# the final database's DEF and the GDS streamed from it
[files]
synth = "build/eco/dcache_bank/1_synth.v"
def   = "build/eco/dcache_bank/6_final.def"
gds   = "build/eco/dcache_bank/6_final.gds"

# The top level keeps its layout around the bank, so the ECO keeps the
# release's ports, pin shapes, pin order, outline and cell places.
[frozen]
start  = "build/dcache_bank/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the gates that the 1.1 logic replaces, and the cells that the repair round sized up and the legalizer moved beside the new cells (reports/final_changes.txt of the ECO's build)"
# except: written by flow/frozen_except.py
except = [
    # Removed
    "_09047_", "_09054_", "_09898_", "_09903_", "_09904_", "_09909_",
    "_09914_", "_09915_", "_09920_", "_09925_", "_09926_", "_09931_",
    "_09936_", "_09937_", "_09941_", "_09946_", "_09947_",
    # Moved
    "_09067_", "_09212_", "_09284_", "_09365_", "_09366_", "_09497_",
    "_09784_", "rebuffer2193", "rebuffer2311", "rebuffer938"
]
# except: end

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
