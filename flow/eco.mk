# ============================================================================
# eco.mk : functional ECO on a released routed bank
# ============================================================================

include tools/tools.mk
include rtl/sources.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
TAG_MACRO  := RM_IHPSG13_2P_256x32_c2_bm_bist
DATA_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist

include flow/eco_sources.mk

BANK_SDC    := constraints/dcache_bank/dcache_bank.sdc

view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
BANK_LIBS := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
             $(call view,lib,$(TAG_MACRO)_slow_1p08V_125C.lib,sg13g2_sram) \
             $(call view,lib,$(DATA_MACRO)_slow_1p08V_125C.lib,sg13g2_sram)
BANK_LEFS := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell) \
             $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell) \
             $(call view,lef,$(TAG_MACRO).lef,sg13g2_sram) \
             $(call view,lef,$(DATA_MACRO).lef,sg13g2_sram)

STAMPS      := $(ECO_BANK)/stamps
LOGS        := $(ECO_BANK)/logs
FLOW_COMMON := flow/bank/setup.tcl flow/bank/settings.tcl $(BANK_SDC)

# The bank scripts take their folder and netlist from these. They are set
# on each command, so that the release's flow, called from here, keeps its
# own folder.
ECO_ENV = BANK_BUILD=$(ECO_BANK) BANK_NETLIST=$(ECO_BANK)/1_synth.v BANK_SDC=$(BANK_SDC) \
          PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) ECO_UPDATE_HOOK=$(ECO_UPDATE_HOOK)

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# As in the bank flow: a stamp holds the checksum of all that its stage
# reads, so a stage reruns on a change of content alone.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# Partition sources of the copy, in the order of rtl/sources.mk
eco_rtl = $(ECO_SOURCE)/rtl/dcache_pkg.sv $(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.sv)) \
          $(sort $(wildcard $(ECO_SOURCE)/rtl/bank/*.sv))

# ----------------------------------------------------------------------------
# Netlist stage
# ----------------------------------------------------------------------------

# Synthesis is the bank flow's own rule and script, on the patched copy.
$(ECO_BANK)/1_synth.v: FORCE $(ECO_SOURCE)/patch.log
	$(MAKE) -f flow/bank.mk synth BANK_BUILD=$(ECO_BANK) BANK_RTL="$(eco_rtl)"

# The released routed bank is the ECO's start, as the flow rebuilds it, and
# its final DEF must have the release's recorded sum.
$(ECO_BASE)/6_final.odb: FORCE
	$(MAKE) -f flow/bank.mk final BANK_BUILD=$(ECO_BASE)

$(ECO_BANK)/0_base.odb: $(ECO_BASE)/6_final.odb
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $(ECO_BASE)/6_final.def); \
	if [ "$${sum%% *}" != "$(ECO_BASE_SHA256)" ]; then \
		echo "eco: $(ECO_BASE)/6_final.def has sha256 $${sum%% *}, not the release's $(ECO_BASE_SHA256)"; exit 1; fi
	cp $< $@

$(STAMPS)/base_chains: FORCE $(ECO_BANK)/0_base.odb flow/bank/eco_chains.tcl flow/bank/eco_common.tcl $(FLOW_COMMON)
	$(call stamp,base_chains)

$(ECO_BANK)/reports/base_chains.txt: $(STAMPS)/base_chains
	$(ECO_ENV) $(call PNR_CMD,flow/bank/eco_chains.tcl,$(LOGS)/1_base_chains.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/1_base_chains.log; exit 1; }

$(STAMPS)/netlist: FORCE $(ECO_BANK)/1_synth.v $(ECO_BANK)/reports/base_chains.txt \
                   flow/bank/eco_netlist.tcl flow/bank/eco_common.tcl $(FLOW_COMMON)
	$(call stamp,netlist)

$(ECO_BANK)/2_netlist.v: $(STAMPS)/netlist
	$(ECO_ENV) $(call PNR_CMD,flow/bank/eco_netlist.tcl,$(LOGS)/2_netlist.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/2_netlist.log; exit 1; }
	@grep '^ECO netlist:' $(LOGS)/2_netlist.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call eco_stage,script,name,inputs)
define eco_stage
$(STAMPS)/$(2): FORCE $(3) flow/bank/$(1).tcl $(FLOW_COMMON)
	$$(call stamp,$(2))

$(ECO_BANK)/$(2).odb: $(STAMPS)/$(2)
	$(ECO_ENV) $$(call PNR_CMD,flow/bank/$(1).tcl,$(LOGS)/$(2).log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/$(2).log; exit 1; }
	@grep '^ECO' $(LOGS)/$(2).log
endef

# The routed bank takes on the netlist: update, scan, clock, placement,
# routing and fill
$(eval $(call eco_stage,eco_layout,3_layout,$(ECO_BANK)/0_base.odb $(ECO_BANK)/2_netlist.v \
  $(ECO_BANK)/reports/base_chains.txt flow/bank/eco_common.tcl flow/common/eco_nets.tcl $(ECO_UPDATE_HOOK)))

# Sizing and buffer round on the layout's sign-off parasitics
$(eval $(call eco_stage,eco_repair,4_repair,$(ECO_BANK)/3_layout.odb $(ECO_BANK)/extract/3_layout_slow.spef \
  $(ECO_BANK)/extract/3_layout_fast.spef flow/common/parasitics.tcl flow/common/eco_nets.tcl))

# Final database, DEF and netlist, under the release's stage name, which
# the views and abstract scripts read as routed
$(eval $(call eco_stage,eco_final,6_final,$(ECO_BANK)/4_repair.odb flow/bank/eco_common.tcl))

$(ECO_BANK)/6_final.v: $(ECO_BANK)/6_final.odb ;

# ----------------------------------------------------------------------------
# Sign-off extraction and timing
# ----------------------------------------------------------------------------

include flow/common/timing.mk

BANK_LIBS_slow := $(BANK_LIBS)
BANK_LIBS_fast := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
                  $(call view,lib,$(TAG_MACRO)_fast_1p32V_m55C.lib,sg13g2_sram) \
                  $(call view,lib,$(DATA_MACRO)_fast_1p32V_m55C.lib,sg13g2_sram)

# The final database must meet hold in every mode and corner.
ECO_TIMED := 3_layout 4_repair 6_final

$(foreach stage,$(ECO_TIMED),$(eval $(ECO_BANK)/$(stage).def: $(ECO_BANK)/$(stage).odb ;))
$(foreach stage,$(ECO_TIMED),$(eval $(call stage_extraction,$(ECO_BANK),$(stage),$(BANK_LEFS))))
$(foreach stage,$(ECO_TIMED),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval \
  $(call stage_timing,$(ECO_BANK),$(stage),$(BANK_LEFS),$(BANK_SDC),$(mode),$(corner),$(BANK_LIBS_$(corner)),$(if \
  $(filter 6_final,$(stage)),TIMING_HOLD_FLOOR=0))))))

# ----------------------------------------------------------------------------
# GDS, views and abstract
# ----------------------------------------------------------------------------

FINAL_VIEWS := $(ECO_BANK)/final
ECO_GDS     := $(ECO_BANK)/6_final.gds
GDS_MAP     := $(PLATFORM)/sg13g2.map
CELL_GDS    := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
               $(call view,gds,$(TAG_MACRO).gds,sg13g2_sram) \
               $(call view,gds,$(DATA_MACRO).gds,sg13g2_sram)

$(STAMPS)/gds: FORCE $(ECO_BANK)/6_final.odb flow/gds.py $(GDS_MAP) $(BANK_LEFS) $(CELL_GDS)
	$(call stamp,gds)

$(ECO_GDS): $(STAMPS)/gds
	GDS_DEF=$(ECO_BANK)/6_final.def GDS_OUT=$@ GDS_TOP=dcache_bank GDS_MAP=$(GDS_MAP) \
	GDS_LEFS="$(abspath $(BANK_LEFS))" GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS= \
	$(KLAYOUT) -b -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@grep '^GDS:' $(LOGS)/6_gds.log

# Timing views, one session a corner
define final_view
$(STAMPS)/final_view_$(1): FORCE $(ECO_BANK)/6_final.odb $(ECO_BANK)/extract/6_final_$(1).spef flow/bank/views.tcl $(FLOW_COMMON)
	$$(call stamp,final_view_$(1))

$(FINAL_VIEWS)/dcache_bank_$(1).lib: $(STAMPS)/final_view_$(1)
	$(ECO_ENV) VIEW_CORNER=$(1) VIEW_STAGE=6_final VIEW_FOLDER=$(FINAL_VIEWS) \
	$$(call PNR_CMD,flow/bank/views.tcl,$(LOGS)/6_view_$(1).log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_view_$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call final_view,slow))
$(eval $(call final_view,typ))
$(eval $(call final_view,fast))

$(STAMPS)/final_abstract: FORCE $(ECO_BANK)/6_final.odb flow/bank/abstract.tcl $(FLOW_COMMON)
	$(call stamp,final_abstract)

$(FINAL_VIEWS)/dcache_bank.lef: $(STAMPS)/final_abstract
	$(ECO_ENV) ABSTRACT_STAGE=6_final ABSTRACT_FOLDER=$(FINAL_VIEWS) \
	$(call PNR_CMD,flow/bank/abstract.tcl,$(LOGS)/6_abstract.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_abstract.log; exit 1; }

# The top level keeps its layout, so the abstract must be the release's.
$(FINAL_VIEWS)/lef_check.txt: $(FINAL_VIEWS)/dcache_bank.lef $(ECO_BASE)/final/dcache_bank.lef
	@if cmp -s $^; then echo "Abstract: equal to the release's" > $@; \
		else echo "Abstract: differs from the release's"; diff $^ | head -20; exit 1; fi
	@cat $@

$(ECO_BASE)/final/dcache_bank.lef: FORCE
	$(MAKE) -f flow/bank.mk final-views BANK_BUILD=$(ECO_BASE)

.PHONY: final-views
final-views: $(FINAL_VIEWS)/dcache_bank_slow.lib $(FINAL_VIEWS)/dcache_bank_typ.lib \
             $(FINAL_VIEWS)/dcache_bank_fast.lib $(FINAL_VIEWS)/lef_check.txt

# ----------------------------------------------------------------------------
# Equivalence of the final ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

EQUIV_BUILD  := $(ECO_ROOT)/dcache_bank_equiv

$(STAMPS)/check_netlist: FORCE $(ECO_BANK)/6_final.odb flow/bank/eco_check_netlist.tcl $(FLOW_COMMON)
	$(call stamp,check_netlist)

$(EQUIV_BUILD)/6_final_check.v: $(STAMPS)/check_netlist
	@mkdir -p $(@D)
	$(ECO_ENV) CHECK_NETLIST=$@ $(call PNR_CMD,flow/bank/eco_check_netlist.tcl,$(LOGS)/6_check_netlist.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_check_netlist.log; exit 1; }

$(STAMPS)/proof: FORCE $(EQUIV_BUILD)/6_final_check.v $(ECO_SOURCE)/patch.log $(BANK_LIBS) $(EQUIV_SCRIPT) $(EQUIV_JOB)
	$(call stamp,proof)

# The settings of the release's check, on the patched copy and the ECO's
# own synthesis stages. equiv.txt holds the verdicts, written only on a
# proof.
$(EQUIV_BUILD)/equiv.txt: $(STAMPS)/proof
	@rm -f $@
	EQUIV_TOP=dcache_bank EQUIV_SOURCES="$(eco_rtl)" EQUIV_LIBS="$(BANK_LIBS)" \
	EQUIV_NETLIST=$(EQUIV_BUILD)/6_final_check.v EQUIV_REMOVED_PORTS=scan_out \
	EQUIV_RESET_STAGE=u_reset_stage.released EQUIV_HINTS=$(ECO_BANK)/reports/synth/stages \
	EQUIV_FOLDER=$(EQUIV_BUILD)/proof $(EQUIV_CMD)
	cp $(EQUIV_BUILD)/proof/equiv.txt $@

equiv: $(EQUIV_BUILD)/equiv.txt
	@cat $<

# ----------------------------------------------------------------------------
# Clock arrivals of the release and the ECO
# ----------------------------------------------------------------------------

# $(call clock_arrivals,name,folder,corner,settings)
define clock_arrivals
$(STAMPS)/clock_$(1)_$(3): FORCE $(2)/6_final.odb $(2)/extract/6_final_$(3).spef flow/bank/eco_clock.tcl $(FLOW_COMMON)
	$$(call stamp,clock_$(1)_$(3))

$(ECO_BANK)/reports/clock_$(1)_$(3).txt: $(STAMPS)/clock_$(1)_$(3)
	$(ECO_ENV) BANK_BUILD=$(2) CLOCK_CORNER=$(3) CLOCK_REPORT=$$@ $(4) \
	$$(call PNR_CMD,flow/bank/eco_clock.tcl,$(LOGS)/clock_$(1)_$(3).log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/clock_$(1)_$(3).log; exit 1; }
endef

$(ECO_BASE)/extract/6_final_%.spef: FORCE
	$(MAKE) -f flow/bank.mk routed BANK_BUILD=$(ECO_BASE)

$(foreach corner,slow fast,$(eval $(call clock_arrivals,base,$(ECO_BASE),$(corner),)))
$(foreach corner,slow fast,$(eval $(call clock_arrivals,eco,$(ECO_BANK),$(corner),CLOCK_BASE_CELLS=$(ECO_BANK)/reports/base_cells.txt)))

CLOCK_REPORTS := $(foreach name,base eco,$(foreach corner,slow fast,$(ECO_BANK)/reports/clock_$(name)_$(corner).txt))

clock: $(CLOCK_REPORTS)
	@head -qn1 $^

# ----------------------------------------------------------------------------
# Layout picture of the routed ECO bank
# ----------------------------------------------------------------------------

ECO_PICTURE ?= $(ECO_BANK)/final/dcache_bank.png

$(STAMPS)/picture: FORCE $(ECO_BANK)/6_final.odb flow/bank/picture.tcl $(FLOW_COMMON)
	$(call stamp,picture)

$(ECO_PICTURE): $(STAMPS)/picture
	$(ECO_ENV) PICTURE_STAGE=6_final PICTURE_FILE=$@ \
	$(call PICTURE_CMD,flow/bank/picture.tcl,$(LOGS)/6_picture.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_picture.log; exit 1; }
	@test -s $@

picture: $(ECO_PICTURE)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------


.PHONY: src design synth netlist layout repair final gds routed timing timing-layout timing-repair clock equiv picture clean

src:     $(ECO_SOURCE)/patch.log
design:  $(ECO_SOURCE)/patch.log
synth:   $(ECO_BANK)/1_synth.v
netlist: $(ECO_BANK)/2_netlist.v
layout:  $(ECO_BANK)/3_layout.odb
repair:  $(ECO_BANK)/4_repair.odb
final:   $(ECO_BANK)/6_final.odb
gds:     $(ECO_GDS)

routed: final gds final-views timing clock picture

timing: $(call stage_summaries,$(ECO_BANK),6_final)
	$(call timing_table,$(ECO_BANK),6_final)

# The layout before and after the repair round
timing-layout: $(call stage_summaries,$(ECO_BANK),3_layout)
	$(call timing_table,$(ECO_BANK),3_layout)

timing-repair: $(call stage_summaries,$(ECO_BANK),4_repair)
	$(call timing_table,$(ECO_BANK),4_repair)

clean:
	rm -rf $(ECO_ROOT)
