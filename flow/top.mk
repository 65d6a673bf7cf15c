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
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SDC      := constraints/dcache/dcache.sdc

# The routed bank's abstract and slow timing view, from the bank's flow.
# Its views carry the bank's clock insertion, which the top's tree balances.
BANK_VIEWS   ?= build/dcache_bank/final
BANK_LEF     ?= $(BANK_VIEWS)/dcache_bank.lef
BANK_LIB     ?= $(BANK_VIEWS)/dcache_bank_slow.lib

TOP_SOURCES  := $(RTL_COMMON) $(RTL_TOP) rtl/bank/dcache_bank.sv rtl/dcache.sv

STAGE_SCRIPTS   := flow/top/libraries.tcl flow/top/settings.tcl flow/top/outline.tcl
BACKEND_SCRIPTS := flow/top/backend.tcl flow/top/settings.tcl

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
# The stages pass databases that hold the bank's abstract, which the DEFs
# do not show, so every stage also takes the abstract as an input.
define input_sums
$(TOP_BUILD)/$(1).sums: $(2) FORCE | $(TOP_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(TOP_BUILD):
	mkdir -p $@

# The placed bank's views (BANK_VIEWS=build/dcache_bank) serve the early
# checks before the bank is routed.
$(BANK_LEF) $(BANK_LIB):
	$(MAKE) -f flow/bank.mk $(if $(filter %/final,$(BANK_VIEWS)),final-views,abstract views)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The banks stay black boxes, timed by their own view. The crossbar's
# multiplexers, the allocator and the response router keep their own level,
# so that placement finds their gates by name.
TOP_KEPT_MODULES := crossbar_mux allocator response_router

# The list is kept in a file of its own, rewritten only when it changes.
$(TOP_BUILD)/synth_kept.txt: FORCE | $(TOP_BUILD)
	@echo "$(TOP_KEPT_MODULES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call input_sums,synth,$(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) $(BANK_LEF) $(BANK_LIB) $(TOP_BUILD)/synth_kept.txt))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sums
	SYNTH_TOP=dcache \
	SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_BLACKBOXES=dcache_bank \
	SYNTH_KEEP_HIERARCHY="$(TOP_KEPT_MODULES)" \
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
$(eval $(call input_sums,2_pins,flow/top/pins.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/1_floorplan.def $(BANK_LEF)))
$(eval $(call input_sums,3_scan,flow/top/scan.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/2_pins.def $(BANK_LEF)))
$(eval $(call input_sums,4_pdn,flow/top/pdn.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/3_scan.def $(BANK_LEF)))
$(eval $(call input_sums,5_place,flow/top/place.tcl flow/top/revision.tcl flow/top/stitch.tcl flow/common/spares.tcl $(STAGE_SCRIPTS) $(TOP_BUILD)/4_pdn.def $(BANK_LEF)))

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
# Back end inputs
# ----------------------------------------------------------------------------

# Hold is repaired at the fast corner too, with the bank's fast view beside
# its slow one.
BANK_FAST_LIB ?= $(BANK_LIB:_slow.lib=_fast.lib)
BANK_GDS      ?= build/dcache_bank/6_final.gds
CELL_GDS      ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
GDS_MAP       ?= $(PLATFORM_DIR)/sg13g2.map

# A trial may carry global route overflow into the later stages, and cut
# the detailed route short after this many seconds (0: no limit). Neither
# result is a layout to hand off.
TOP_ALLOW_CONGESTION ?= 0
TOP_ROUTE_TIME_LIMIT ?= 0

export BANK_FAST_LIB TOP_ALLOW_CONGESTION TOP_ROUTE_TIME_LIMIT

.PHONY: cts grt route final netlist gds spares routed-picture revision revision-cases

# A stage's trial setting is kept in a file of its own, rewritten only when
# it changes, so that the stage is run again then: $(call setting_file,name,text)
define setting_file
$(TOP_BUILD)/$(1).txt: FORCE | $(TOP_BUILD)
	@echo "$(2)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call setting_file,grt_trial,TOP_ALLOW_CONGESTION=$(TOP_ALLOW_CONGESTION)))
$(eval $(call setting_file,route_trial,TOP_ROUTE_TIME_LIMIT=$(TOP_ROUTE_TIME_LIMIT)))

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

$(eval $(call input_sums,5_1_cts,flow/top/cts.tcl $(BACKEND_SCRIPTS) flow/top/clock_latency.tcl $(TOP_BUILD)/5_place.def $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) $(BANK_LEF)))

$(TOP_BUILD)/5_1_cts.def: $(TOP_BUILD)/5_1_cts.sums
	$(call PNR_CMD,flow/top/cts.tcl,$(TOP_BUILD)/5_1_cts.log)

cts: $(TOP_BUILD)/5_1_cts.def

# ----------------------------------------------------------------------------
# Global route, detailed route and fill
# ----------------------------------------------------------------------------

$(eval $(call input_sums,5_2_grt,flow/top/grt.tcl $(BACKEND_SCRIPTS) $(TOP_BUILD)/5_1_cts.def $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) $(TOP_BUILD)/grt_trial.txt $(BANK_LEF)))
$(eval $(call input_sums,5_3_route,flow/top/route.tcl $(BACKEND_SCRIPTS) $(TOP_BUILD)/5_2_grt.def $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) $(TOP_BUILD)/route_trial.txt $(BANK_LEF)))

$(TOP_BUILD)/5_2_grt.def: $(TOP_BUILD)/5_2_grt.sums
	$(call PNR_CMD,flow/top/grt.tcl,$(TOP_BUILD)/5_2_grt.log)

$(TOP_BUILD)/5_3_route.def: $(TOP_BUILD)/5_3_route.sums
	$(call PNR_CMD,flow/top/route.tcl,$(TOP_BUILD)/5_3_route.log)

grt: $(TOP_BUILD)/5_2_grt.def
route: $(TOP_BUILD)/5_3_route.def

# ----------------------------------------------------------------------------
# Sign-off extraction and timing, and the ECO on them
# ----------------------------------------------------------------------------

include flow/common/timing.mk

TOP_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BANK_LEF)
TOP_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BANK_LIB)
TOP_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(BANK_FAST_LIB)

# The routed top that the ECO repairs, each round's result, the last of
# which must meet hold in every mode and corner, and the final database
TOP_TIMED := 5_3_route 5_4_eco_1 5_4_eco_2 5_4_eco 6_final

$(foreach stage,$(TOP_TIMED),$(eval $(call stage_extraction,$(TOP_BUILD),$(stage),$(TOP_LEFS))))
$(foreach stage,$(TOP_TIMED),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval \
  $(call stage_timing,$(TOP_BUILD),$(stage),$(TOP_LEFS),$(TOP_SDC),$(mode),$(corner),$(TOP_LIBS_$(corner)),$(if \
  $(filter 5_4_eco,$(stage)),TIMING_HOLD_FLOOR=0))))))

# Timing repair on a routed stage's sign-off parasitics, then routed again
# and timed on a new extraction. The first round routes every net again.
# The second repairs the first one's result as it was routed, takes the
# buffers on its failing paths out first and trims the banks' clock pins,
# and routes only the nets that it changed. The third only sizes cells on
# the failing paths and routes their nets again:
# $(call eco_round,from,to,unbuffer,trim,size_only,reroute_all)
define eco_round
$$(eval $$(call input_sums,$(2),flow/top/eco.tcl $(BACKEND_SCRIPTS) flow/common/parasitics.tcl \
  flow/common/eco_nets.tcl flow/top/clock_latency.tcl flow/top/trim.tcl $(TOP_BUILD)/$(1).def \
  $(TOP_BUILD)/extract/$(1)_slow.spef $(TOP_BUILD)/extract/$(1)_fast.spef $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) \
  $(TOP_BUILD)/grt_trial.txt $(BANK_LEF)))

$(TOP_BUILD)/$(2).def: $(TOP_BUILD)/$(2).sums
	ECO_FROM=$(1) ECO_TO=$(2) ECO_UNBUFFER=$(3) ECO_TRIM=$(4) ECO_SIZE_ONLY=$(5) ECO_REROUTE_ALL=$(6) $$(call PNR_CMD,flow/top/eco.tcl,$(TOP_BUILD)/$(2).log)
endef

$(eval $(call eco_round,5_3_route,5_4_eco_1,0,0,0,1))
$(eval $(call eco_round,5_4_eco_1,5_4_eco_2,1,1,0,0))
$(eval $(call eco_round,5_4_eco_2,5_4_eco,0,0,1,0))

.PHONY: eco timing-route timing
eco: $(call stage_summaries,$(TOP_BUILD),5_4_eco)
	$(call timing_table,$(TOP_BUILD),5_4_eco)

timing-route: $(call stage_summaries,$(TOP_BUILD),5_3_route)
	$(call timing_table,$(TOP_BUILD),5_3_route)

timing: $(call stage_summaries,$(TOP_BUILD),6_final)
	$(call timing_table,$(TOP_BUILD),6_final)

# Clock latency of the final top's registers and bank pins, timed on its
# sign-off extraction
$(eval $(call input_sums,clock_trees,flow/top/clock_trees.tcl $(BACKEND_SCRIPTS) flow/top/clock_latency.tcl \
  flow/common/parasitics.tcl $(TOP_BUILD)/6_final.def $(TOP_BUILD)/extract/6_final_slow.spef \
  $(TOP_BUILD)/extract/6_final_fast.spef $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) $(BANK_LEF)))

$(TOP_BUILD)/reports/final_signoff_clock_trees.rpt: $(TOP_BUILD)/clock_trees.sums
	$(call PNR_CMD,flow/top/clock_trees.tcl,$(TOP_BUILD)/clock_trees.log)

.PHONY: clock-trees
clock-trees: $(TOP_BUILD)/reports/final_signoff_clock_trees.rpt

# ----------------------------------------------------------------------------
# Final database, netlists, parasitics and GDS
# ----------------------------------------------------------------------------

# The final top: laid out from the sources, or, for a change in metal,
# the base release's final top with the change wired and routed with every
# other wire held
include flow/base.mk

ifeq ($(BASE_COMMIT),)
$(eval $(call input_sums,6_final,flow/top/final.tcl $(BACKEND_SCRIPTS) $(TOP_BUILD)/5_4_eco.def $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) $(BANK_LEF)))

$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/6_final.sums
	$(call PNR_CMD,flow/top/final.tcl,$(TOP_BUILD)/6_final.log)

TOP_SPARE_LIST := $(TOP_BUILD)/5_place_spares.txt
TOP_SPARES_USED :=
else
TOP_METAL_SCRIPTS := flow/top/metal.tcl flow/top/metal_patch.tcl flow/top/final.tcl flow/common/metal_eco.tcl \
                     flow/metal_splice.py checks/metal_held.py rtl/lib/revision_ties.sv

$(eval $(call input_sums,6_final,$(TOP_METAL_SCRIPTS) $(BACKEND_SCRIPTS) $(BASE_SUMS) $(TOP_SDC) $(BANK_LIB) $(BANK_FAST_LIB) $(BANK_LEF)))

$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/6_final.sums
	METAL_BASE=$(BASE_TOP) $(call PNR_CMD,flow/top/metal.tcl,$(TOP_BUILD)/6_metal.log) > /dev/null 2>&1 \
		|| { tail -20 $(TOP_BUILD)/6_metal.log; exit 1; }
	@grep '^ECO' $(TOP_BUILD)/6_metal.log
	python3 flow/metal_splice.py $(BASE_TOP)/6_final.def $(TOP_BUILD)/6_0_metal_route.def \
		$(TOP_BUILD)/reports/metal_touched.txt $(TOP_BUILD)/6_0_metal.def
	METAL_DEF=$(TOP_BUILD)/6_0_metal.def $(call PNR_CMD,flow/top/final.tcl,$(TOP_BUILD)/6_final.log)
	python3 checks/metal_held.py $(BASE_TOP)/6_final.def $@ $(TOP_BUILD)/reports/metal_touched.txt

TOP_SPARE_LIST := $(BASE_TOP)/5_place_spares.txt
TOP_SPARES_USED := $(TOP_BUILD)/reports/metal_spares_used.txt
endif

# The banks come in whole from their own GDS, SRAMs included.
$(eval $(call input_sums,gds,flow/gds.py $(TOP_BUILD)/6_final.def $(BANK_LEF) $(BANK_GDS) $(CELL_GDS) $(GDS_MAP)))

$(TOP_BUILD)/dcache.gds: $(TOP_BUILD)/gds.sums
	GDS_DEF=$(TOP_BUILD)/6_final.def GDS_OUT=$@ GDS_TOP=dcache GDS_MAP=$(GDS_MAP) \
	GDS_LEFS="$(abspath $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BANK_LEF))" \
	GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS="$(BANK_GDS)" \
	$(KLAYOUT) -b -r flow/gds.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@grep '^GDS:' $(TOP_BUILD)/gds.log

# The routed netlist, and a copy without the scan outputs for the
# equivalence check, whose RTL ties them low.
$(eval $(call input_sums,netlist,flow/top/netlist.tcl $(TOP_BUILD)/6_final.def))

$(TOP_BUILD)/6_final_check.v: $(TOP_BUILD)/netlist.sums
	$(call PNR_CMD,flow/top/netlist.tcl,$(TOP_BUILD)/netlist.log)

# The routed top's spares against the list that placement inserted, and
# their map, written only when every spare passes
TOP_SPARE_MAP := $(TOP_BUILD)/dcache_spares.txt

$(eval $(call input_sums,spares,checks/spares.tcl checks/verdicts.tcl $(TOP_BUILD)/6_final.def $(TOP_SPARE_LIST) $(TOP_SPARES_USED)))

$(TOP_SPARE_MAP): $(TOP_BUILD)/spares.sums
	@SPARES_DB=$(TOP_BUILD)/6_final.odb SPARES_LIST=$(TOP_SPARE_LIST) SPARES_PREFIX=spare_g \
	SPARES_USED=$(TOP_SPARES_USED) SPARES_MAP=$@ $(call PNR_CMD,checks/spares.tcl,$(TOP_BUILD)/spares.log) > /dev/null 2>&1; status=$$?; \
		grep -E '^(pass|FAIL|Spares|  sg13g2|All)' $(TOP_BUILD)/spares.log || tail -5 $(TOP_BUILD)/spares.log; exit $$status

# The routed top's revision cells: eight fixed ties in one row, each bit
# wired to one of its pair, and the wired value equal to the RTL's
REVISION_RTL := rtl/lib/revision_ties.sv
revision_check = REVISION_DB=$(TOP_BUILD)/6_final.odb REVISION_RTL=$(REVISION_RTL) REVISION_CASE=$(1) \
                 $(call PNR_CMD,checks/revision.tcl,$(2)) > /dev/null 2>&1

$(eval $(call input_sums,revision,checks/revision.tcl checks/verdicts.tcl $(REVISION_RTL) $(TOP_BUILD)/6_final.def))

$(TOP_BUILD)/revision.txt: $(TOP_BUILD)/revision.sums
	@$(call revision_check,,$(TOP_BUILD)/revision.log); status=$$?; \
		grep -E '^(FAIL|All)' $(TOP_BUILD)/revision.log || tail -5 $(TOP_BUILD)/revision.log; \
		test $$status -eq 0 && grep '^All revision' $(TOP_BUILD)/revision.log > $@

# The top with bit 2 rewired to its tie-low cell must fail.
revision-cases: $(TOP_BUILD)/6_final.def
	@if $(call revision_check,tests/cases/revision_bit_rewired.tcl,$(TOP_BUILD)/revision_case.log); then \
		echo "tests/cases/revision_bit_rewired.tcl: the check passed a bad layout"; exit 1; fi
	@grep -q '^FAIL  value' $(TOP_BUILD)/revision_case.log || \
		{ echo "tests/cases/revision_bit_rewired.tcl: the check did not run"; tail -5 $(TOP_BUILD)/revision_case.log; exit 1; }
	@echo "tests/cases/revision_bit_rewired.tcl: rejected"; grep '^FAIL' $(TOP_BUILD)/revision_case.log

final: $(TOP_BUILD)/6_final.def
netlist: $(TOP_BUILD)/6_final_check.v
revision: $(TOP_BUILD)/revision.txt
gds: $(TOP_BUILD)/dcache.gds
spares: $(TOP_SPARE_MAP)

# ----------------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------------

ROUTED_PNG := doc/images/dcache_routed.png

$(eval $(call input_sums,routed_picture,flow/top/picture.tcl $(TOP_BUILD)/6_final.def $(BANK_LEF)))

$(ROUTED_PNG): $(TOP_BUILD)/routed_picture.sums
	@mkdir -p $(@D)
	rm -f $@
	PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(TOP_BUILD)/routed_picture.log flow/top/picture.tcl
	test -s $@

routed-picture: $(ROUTED_PNG)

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

# ----------------------------------------------------------------------------
# Timing views, abstract and mode constraints of the routed top
# ----------------------------------------------------------------------------

TOP_VIEWS    ?= $(TOP_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift mbist

# The routed bank, whose constraints are written here too
HANDOFF_BANK     ?= build/dcache_bank
HANDOFF_BANK_SDC := constraints/dcache_bank/dcache_bank.sdc

# The sums are kept beside the views, so that a views folder of its own
# leaves the layout's folders as they are.
define view_sums
$(TOP_VIEWS)/$(1).sums: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.def ;

TOP_VIEW_INPUTS  := flow/top/views.tcl $(TOP_BUILD)/6_final.def $(TOP_SDC)
BANK_VIEW_INPUTS := flow/bank/views.tcl flow/bank/setup.tcl flow/bank/settings.tcl \
                    $(HANDOFF_BANK)/6_final.odb $(HANDOFF_BANK)/extract/6_final_slow.spef $(HANDOFF_BANK_SDC)

# Timing view: one corner a session, func constraints without port
# drivers. The slow session also writes the abstract.
define top_view
$$(eval $$(call view_sums,view_$(1),$(TOP_VIEW_INPUTS) $(TOP_BUILD)/extract/6_final_$(1).spef $(BANK_VIEWS)/dcache_bank_$(1).lib))

$(TOP_VIEWS)/dcache_$(1).lib: $(TOP_VIEWS)/view_$(1).sums
	VIEW_CORNER=$(1) VIEWS_FOLDER=$(TOP_VIEWS) BANK_VIEWS=$(BANK_VIEWS) \
	$$(call PNR_CMD,flow/top/views.tcl,$(TOP_VIEWS)/view_$(1).log)
	@test -s $$@
endef

# Constraints of one mode for each level, written at the slow corner
define mode_sdc
$$(eval $$(call view_sums,sdc_$(1),$(TOP_VIEW_INPUTS) $(TOP_BUILD)/extract/6_final_slow.spef $(BANK_LIB)))

$(TOP_VIEWS)/dcache_$(1).sdc: $(TOP_VIEWS)/sdc_$(1).sums
	VIEW_CORNER=slow VIEW_SDC_MODE=$(1) VIEWS_FOLDER=$(TOP_VIEWS) BANK_VIEWS=$(BANK_VIEWS) \
	$$(call PNR_CMD,flow/top/views.tcl,$(TOP_VIEWS)/sdc_$(1).log)
	@test -s $$@

$$(eval $$(call view_sums,bank_sdc_$(1),$(BANK_VIEW_INPUTS)))

$(TOP_VIEWS)/bank/dcache_bank_$(1).sdc: $(TOP_VIEWS)/bank_sdc_$(1).sums
	BANK_BUILD=$(HANDOFF_BANK) BANK_SDC=$(HANDOFF_BANK_SDC) VIEW_STAGE=6_final VIEW_FOLDER=$(TOP_VIEWS)/bank \
	VIEW_CORNER=slow VIEW_SDC_MODE=$(1) \
	$$(call PNR_CMD,flow/bank/views.tcl,$(TOP_VIEWS)/bank_sdc_$(1).log)
	@test -s $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner))))
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_sdc,$(mode))))

$(TOP_VIEWS)/dcache.lef: $(TOP_VIEWS)/dcache_slow.lib ;

.PHONY: views handoff
views: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/dcache_$(corner).lib) $(TOP_VIEWS)/dcache.lef \
       $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/dcache_$(mode).sdc $(TOP_VIEWS)/bank/dcache_bank_$(mode).sdc)

# ----------------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------------

HANDOFF ?= build/handoff

# A release after 1.0 names itself and its base on a manifest line of its
# own. Release 1.0's manifest has no such line.
HANDOFF_RELEASE ?= 2.2 (release 2.0 changed in metal from commit $(BASE_COMMIT))

# Parasitics of each level, CORNER standing for the corner's name: the
# sign-off extraction with the corner's capacitance scaling
HANDOFF_TOP_SPEF  ?= $(TOP_BUILD)/extract/6_final_CORNER.spef
HANDOFF_BANK_SPEF ?= $(HANDOFF_BANK)/extract/6_final_CORNER.spef

# One entry a file: level:kind:corner or mode:source:name in the hand-off
handoff_level = \
  $(1):gds:-:$(2):$(1)/$(1).gds \
  $(1):lef:-:$(3):$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(1):liberty:$(corner):$(4)/$(1)_$(corner).lib:$(1)/$(1)_$(corner).lib) \
  $(1):netlist:-:$(5):$(1)/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(1):spef:$(corner):$(subst CORNER,$(corner),$(6)):$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1):sdc:$(mode):$(7)/$(1)_$(mode).sdc:$(1)/$(1)_$(mode).sdc)

HANDOFF_DOCUMENTS := doc/integration.rst doc/interface.rst doc/memory_pin_order.rst

HANDOFF_FILES := \
  $(call handoff_level,dcache,$(TOP_BUILD)/dcache.gds,$(TOP_VIEWS)/dcache.lef,$(TOP_VIEWS),$(TOP_BUILD)/6_final.v,$(HANDOFF_TOP_SPEF),$(TOP_VIEWS)) \
  $(call handoff_level,dcache_bank,$(BANK_GDS),$(BANK_LEF),$(BANK_VIEWS),$(HANDOFF_BANK)/6_final.v,$(HANDOFF_BANK_SPEF),$(TOP_VIEWS)/bank) \
  dcache:spares:-:$(TOP_SPARE_MAP):dcache/dcache_spares.txt \
  dcache_bank:spares:-:$(HANDOFF_BANK)/final/dcache_bank_spares.txt:dcache_bank/dcache_bank_spares.txt \
  $(foreach file,$(HANDOFF_DOCUMENTS),-:document:-:$(file):$(notdir $(file)))

# A change in metal names the masks that differ from its base release's,
# from the two merged GDS files.
PYTHON_EXE ?= python3
ifneq ($(BASE_COMMIT),)
HANDOFF_MASKS := $(TOP_BUILD)/mask_changes.txt

$(HANDOFF_MASKS): $(TOP_BUILD)/dcache.gds $(BASE_SUMS) checks/mask_changes.py
	$(PYTHON_EXE) checks/mask_changes.py $(BASE_TOP)/dcache.gds $(TOP_BUILD)/dcache.gds $@

# The check must fail on a copy of the bank with one cell moved.
mask-changes-cases: $(BANK_GDS)
	@$(PYTHON_EXE) tests/cases/mask_cell_moved.py $(BANK_GDS) $(TOP_BUILD)/mask_case.gds
	@if $(PYTHON_EXE) checks/mask_changes.py $(BANK_GDS) $(TOP_BUILD)/mask_case.gds $(TOP_BUILD)/mask_case.txt \
		> $(TOP_BUILD)/mask_case.log; then echo "tests/cases/mask_cell_moved.py: the check passed a bad layout"; exit 1; fi
	@echo "tests/cases/mask_cell_moved.py: rejected"; grep '^FAIL' $(TOP_BUILD)/mask_case.log

HANDOFF_FILES += dcache:masks:-:$(HANDOFF_MASKS):dcache/mask_changes.txt
endif

# The bank's spare map comes from its own flow, which checks the spares first.
$(HANDOFF_BANK)/final/dcache_bank_spares.txt: FORCE
	$(MAKE) -f flow/bank.mk spares BANK_BUILD=$(HANDOFF_BANK)

# The manifest names the commit, and whether the working tree differed
# from it, so that a hand-off from uncommitted scripts is seen as such.
handoff: $(foreach entry,$(HANDOFF_FILES),$(word 4,$(subst :, ,$(entry))))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	@commit=$$(git rev-parse HEAD) || { echo "handoff: no commit to name"; exit 1; }; \
	changed=$$(git --no-optional-locks status --porcelain) || { echo "handoff: the tree cannot be read"; exit 1; }; \
	if [ -z "$$changed" ]; then tree=clean; else tree="modified, $$(echo "$$changed" | wc -l) paths differ from the commit"; fi; \
	{ echo "commit  $$commit"; \
	  echo "tree    $$tree"; \
	  $(if $(HANDOFF_RELEASE),echo "release $(HANDOFF_RELEASE)";) \
	  $(if $(HANDOFF_MASKS),echo "masks   $$(tail -n 1 $(HANDOFF_MASKS))";) \
	  echo "corners slow: cells slow_1p08V_125C, SRAMs slow_1p08V_125C"; \
	  echo "        typ:  cells typ_1p20V_25C, SRAMs typ_1p20V_25C"; \
	  echo "        fast: cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C"; \
	  echo "sdc     written by the timing tool at the slow corner, names resolved"; \
	  echo ""; \
	  printf '%-34s %-12s %-9s %-6s %-64s %s\n' file level kind corner sha256 source; \
	} > $(HANDOFF)/MANIFEST
	@for entry in $(HANDOFF_FILES); do \
		set -- $$(echo $$entry | tr : ' '); \
		mkdir -p $$(dirname $(HANDOFF)/$$5); \
		cp $$4 $(HANDOFF)/$$5 || exit 1; \
		sum=$$(sha256sum < $(HANDOFF)/$$5 | cut -d' ' -f1); \
		printf '%-34s %-12s %-9s %-6s %-64s %s\n' $$5 $$1 $$2 $$3 $$sum $$4 >> $(HANDOFF)/MANIFEST; \
	done
	@echo "Hand-off views in $(HANDOFF):"; cat $(HANDOFF)/MANIFEST
