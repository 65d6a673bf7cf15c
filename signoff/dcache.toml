# ============================================================================
# dcache.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dcache.limits.toml"
design  = "design.json"

[files]
synth = "build/dcache/synth.v"
def   = "build/dcache/5_place.def"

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
