# ============================================================================
# dcache.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dcache.limits.toml"
design  = "design.json"

[files]
synth = "build/dcache/synth.v"
def   = "build/dcache/5_place.def"

# Bank partition, placed four times
[[macro]]
name = "dcache_bank"
lef  = "build/dcache_bank/dcache_bank.lef"
lib  = { slow = "build/dcache_bank/dcache_bank_slow.lib", typical = "build/dcache_bank/dcache_bank_typ.lib", fast = "build/dcache_bank/dcache_bank_fast.lib" }

# The AHB reset is released in step with hclk by the system and is timed as
# an AHB input
[[timing.port]]
name     = ["hresetn"]
modes    = ["func", "mbist"]
input_ns = [0.0, 6.4]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dcache/dcache.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcache/dcache.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dcache/dcache.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
