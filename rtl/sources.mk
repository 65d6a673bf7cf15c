# ============================================================================
# sources.mk : RTL file lists and the kit's simulation models
# ============================================================================

PDK_ROOT ?= /opt/pdk

# RTL, in compile order
RTL_COMMON  := rtl/dcache_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_BANK    := $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/top/*.sv))
RTL_PARTITION := $(RTL_COMMON) $(RTL_BANK)
RTL_ALL     := $(RTL_PARTITION) $(RTL_TOP) rtl/dcache.sv

# Kit models read in place: SRAM behaviour, and the cells with their primitives
KIT_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   RM_IHPSG13_1P_512x64_c2_bm_bist.v)
KIT_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, \
                   sg13g2_udp.v \
                   sg13g2_stdcell.v)
