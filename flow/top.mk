# ============================================================================
# top.mk : synthesis, floorplan and placement of the top level
# ============================================================================

include tools/tools.mk
include rtl/sources.mk

.PHONY: synth floorplan place probe picture clean-top FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TOP_BUILD    := build/dcache
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SDC      := constraints/dcache/dcache.sdc

# The bank partition's abstract and slow timing view, from the bank's flow
BANK_LEF     ?= build/dcache_bank/dcache_bank.lef
BANK_LIB     ?= build/dcache_bank/dcache_bank_slow.lib

TOP_SOURCES  := $(RTL_COMMON) $(RTL_TOP) rtl/bank/dcache_bank.sv rtl/dcache.sv

STAGE_SCRIPTS := flow/top/libraries.tcl flow/top/outline.tcl

export PLATFORM_DIR
export BUILD_DIR   := $(TOP_BUILD)
export NUM_THREADS := $(THREADS)
export BANK_LEF
export BANK_LIB
export TOP_NETLIST := $(TOP_BUILD)/synth.v
export TOP_SDC

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# Each stage depends on a file of its inputs' sums, which is rewritten only
# when a sum changes, so a stage is redone only when an input's content does.
define input_sums
$(TOP_BUILD)/$(1).sums: $(2) FORCE | $(TOP_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(TOP_BUILD):
	mkdir -p $@

$(BANK_LEF):
	$(MAKE) -f flow/bank.mk abstract

$(BANK_LIB):
	$(MAKE) -f flow/bank.mk views

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The banks stay black boxes, timed by their own view
$(eval $(call input_sums,synth,$(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) $(BANK_LEF) $(BANK_LIB)))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sums
	SYNTH_TOP=dcache \
	SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_BLACKBOXES=dcache_bank \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BANK_LIB)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BANK_LEF)" \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_BUILD)/synth \
	$(SYNTH_CMD) > $(TOP_BUILD)/synth.log 2>&1

synth: $(TOP_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan, pins, scan and power grid
# ----------------------------------------------------------------------------

$(eval $(call input_sums,1_floorplan,flow/top/floorplan.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/synth.v $(TOP_SDC) $(BANK_LEF) $(BANK_LIB)))
$(eval $(call input_sums,2_pins,flow/top/pins.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/1_floorplan.def))
$(eval $(call input_sums,3_scan,flow/top/scan.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/2_pins.def))
$(eval $(call input_sums,4_pdn,flow/top/pdn.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/3_scan.def))
$(eval $(call input_sums,5_place,flow/top/place.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/4_pdn.def))

$(TOP_BUILD)/1_floorplan.def: $(TOP_BUILD)/1_floorplan.sums
	$(call PNR_CMD,flow/top/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

$(TOP_BUILD)/2_pins.def: $(TOP_BUILD)/2_pins.sums
	$(call PNR_CMD,flow/top/pins.tcl,$(TOP_BUILD)/2_pins.log)

$(TOP_BUILD)/3_scan.def: $(TOP_BUILD)/3_scan.sums
	$(call PNR_CMD,flow/top/scan.tcl,$(TOP_BUILD)/3_scan.log)

$(TOP_BUILD)/4_pdn.def: $(TOP_BUILD)/4_pdn.sums
	$(call PNR_CMD,flow/top/pdn.tcl,$(TOP_BUILD)/4_pdn.log)

floorplan: $(TOP_BUILD)/4_pdn.def

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TOP_BUILD)/5_place.def: $(TOP_BUILD)/5_place.sums
	$(call PNR_CMD,flow/top/place.tcl,$(TOP_BUILD)/5_place.log)

place: $(TOP_BUILD)/5_place.def

# ----------------------------------------------------------------------------
# Bank interface timing and global route probe
# ----------------------------------------------------------------------------

# The probe's route is not kept: it only measures the placement's congestion.
$(eval $(call input_sums,probe,flow/top/probe.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/5_place.def signoff/dcache_bank.toml))

$(TOP_BUILD)/reports/bank_interfaces.rpt: $(TOP_BUILD)/probe.sums
	$(call PNR_CMD,flow/top/probe.tcl,$(TOP_BUILD)/probe.log)

probe: $(TOP_BUILD)/reports/bank_interfaces.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Drawn without a GUI session: with one, the image of this die was not
# written. The tool only warns when that happens, so the file is checked.
$(eval $(call input_sums,picture,flow/top/picture.tcl $(TOP_BUILD)/5_place.def $(BANK_LEF)))

$(TOP_BUILD)/dcache_place.png: $(TOP_BUILD)/picture.sums
	rm -f $@
	PICTURE_DEF=$(TOP_BUILD)/5_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(TOP_BUILD)/picture.log flow/top/picture.tcl
	test -s $@

picture: $(TOP_BUILD)/dcache_place.png

clean-top:
	rm -rf $(TOP_BUILD)
