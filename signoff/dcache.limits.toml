# dcache: top level of the Vestryn-DC data cache (the L-shaped block)
#
# The specification's figures for the top level. The four banks are the
# hardened partition dcache_bank, which has its own limits file.

kind = "block"
kit  = "ihp-sg13g2"

# Twice the top level's own estimate of 16,000 cells; the banks count at their level
cells = 32000

[limits]
# 2% per rail at 1.25 times full-load power is 1.6% at full-load power,
# shared as 1.0% at the top level and 0.6% inside a bank
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[power]
workload = "test=full_load"

# Clocks. The first entry that matches a clock binds, so each period names its modes
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 8.573
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "mbist"]
period_ns      = 12.86
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.26]

# Port budgets. Scan shift holds every port to 40% of the 40 ns period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["eng*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["mem_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name       = ["tms", "tdi", "tdo", "scan_in*", "scan_out*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15.0

# SRAMs of the banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Throughput with evenly spread hits from all eight ports, from the full-load run
[[goal]]
figure = "bench_accesses_per_cycle"
min    = 3.6

# Load hit without contention, request handshake to response, over every run that prints it
[[goal]]
figure = "bench_max_load_hit_cycles"
max    = 9

# Outline at RTL freeze: the L's bounding box, with both bank rows at the bank's
# largest outline (1,650.24 x 936.2 um), the 461.16 um band and the 4,233.12 um
# south row, is 9.88 mm2.
[[goal]]
figure = "die_area_um2"
max    = 9900000
