# dcache_bank: one bank of the Vestryn-DC data cache (hardened partition)
#
# The specification's figures for the bank partition. Port budgets follow
# the top level's floorplan and stand in the project's own configuration.

kind = "block"
kit  = "ihp-sg13g2"

# Twice the bank's estimate of 15,000 cells
cells = 30000

[limits]
# The bank's share of the 2% per rail at 1.25 times full-load power (1.6% at
# full-load power, with 1.0% at the top level)
ir_drop_pct = 0.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=full_load"

# Clocks. The first entry that matches binds, so each period names its modes
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 8.573
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 15.0

# Two tag SRAMs and two data SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Outline at RTL freeze: 52% utilization of the placed cells (279,833 um2 at the
# frozen RTL) and the four SRAMs (492,738 um2) is 1,485,700 um2. The bounds allow
# 52.5% at that area, and 52% with up to 30,000 um2 more cells.
[[goal]]
figure = "die_area_um2"
min    = 1470000
max    = 1545000
