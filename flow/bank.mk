# ============================================================================
# bank.mk : bank partition build through placement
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

BANK_BUILD ?= build/dcache_bank
BANK_RTL   ?= $(RTL_PARTITION)
BANK_SDC   ?= constraints/dcache_bank/dcache_bank.sdc

# Views as sign-off reads them: the flow platform's copy where it has one,
# else the kit's own.
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
BANK_LIBS  := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
              $(call view,lib,$(TAG_MACRO)_slow_1p08V_125C.lib,sg13g2_sram) \
              $(call view,lib,$(DATA_MACRO)_slow_1p08V_125C.lib,sg13g2_sram)
BANK_LEFS  := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell) \
              $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell) \
              $(call view,lef,$(TAG_MACRO).lef,sg13g2_sram) \
              $(call view,lef,$(DATA_MACRO).lef,sg13g2_sram)

BANK_NETLIST := $(BANK_BUILD)/1_synth.v
STAMPS       := $(BANK_BUILD)/stamps
LOGS         := $(BANK_BUILD)/logs
FLOW_COMMON  := flow/bank/setup.tcl flow/bank/settings.tcl $(BANK_SDC)

export BANK_BUILD BANK_SDC BANK_NETLIST PDK_ROOT FLOW_HOME

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksum of all that its stage reads, and is rewritten
# only when that changes. A stage therefore reruns on a change of content,
# never on a date alone.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth: FORCE $(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT) $(BANK_LIBS)
	$(call stamp,$(BANK_RTL))

$(BANK_NETLIST): $(STAMPS)/synth
	SYNTH_TOP=dcache_bank \
	SYNTH_SOURCES="$(BANK_RTL)" \
	SYNTH_BLACKBOXES=none \
	SYNTH_SDC=$(BANK_SDC) \
	SYNTH_LIBS="$(BANK_LIBS)" \
	SYNTH_LEFS="$(BANK_LEFS)" \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(BANK_BUILD)/reports/synth \
	$(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E $(SYNTH_SUMMARY) $(LOGS)/1_synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own
# database and DEF, so any stage can be run again alone.
define stage
$(STAMPS)/$(2): FORCE $(3) flow/bank/$(1).tcl $(FLOW_COMMON)
	$$(call stamp,$(2))

$(BANK_BUILD)/$(2).odb: $(STAMPS)/$(2)
	$$(call PNR_CMD,flow/bank/$(1).tcl,$(LOGS)/$(2).log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

$(eval $(call stage,floorplan,2_1_floorplan,$(BANK_NETLIST)))
$(eval $(call stage,macros,2_2_macros,$(BANK_BUILD)/2_1_floorplan.odb))
$(eval $(call stage,pins,2_3_pins,$(BANK_BUILD)/2_2_macros.odb))
$(eval $(call stage,scan,2_4_scan,$(BANK_BUILD)/2_3_pins.odb))
$(eval $(call stage,pdn,2_5_pdn,$(BANK_BUILD)/2_4_scan.odb))
$(eval $(call stage,place,3_place,$(BANK_BUILD)/2_5_pdn.odb flow/common/spares.tcl))
$(eval $(call stage,cts,4_cts,$(BANK_BUILD)/3_place.odb))
$(eval $(call stage,grt,5_1_grt,$(BANK_BUILD)/4_cts.odb))
$(eval $(call stage,route,5_2_route,$(BANK_BUILD)/5_1_grt.odb))

# The final bank: laid out from the sources, or, for a change in metal,
# the base release's final bank with the change wired from its spares and
# routed with every other wire held
include flow/base.mk

ifeq ($(BASE_COMMIT),)
$(eval $(call stage,final,6_final,$(BANK_BUILD)/5_2_route.odb))
SPARE_LIST := $(BANK_BUILD)/3_place_spares.txt
BANK_LOGS_PLACED := $(LOGS)
SPARES_USED :=
else
METAL_SCRIPTS := flow/bank/metal.tcl flow/bank/metal_patch.tcl flow/bank/final.tcl flow/common/metal_eco.tcl \
                 flow/metal_splice.py checks/metal_held.py

$(STAMPS)/6_final: FORCE $(BASE_SUMS) $(BASE_BANK)/6_final.odb $(METAL_SCRIPTS) $(FLOW_COMMON)
	$(call stamp,6_final)

$(BANK_BUILD)/6_final.odb: $(STAMPS)/6_final
	METAL_BASE=$(BASE_BANK) $(call PNR_CMD,flow/bank/metal.tcl,$(LOGS)/6_metal.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_metal.log; exit 1; }
	@grep '^ECO' $(LOGS)/6_metal.log
	python3 flow/metal_splice.py $(BASE_BANK)/6_final.def $(BANK_BUILD)/6_0_metal_route.def \
		$(BANK_BUILD)/reports/metal_touched.txt $(BANK_BUILD)/6_0_metal.def
	METAL_DEF=$(BANK_BUILD)/6_0_metal.def $(call PNR_CMD,flow/bank/final.tcl,$(LOGS)/6_final.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_final.log; exit 1; }
	python3 checks/metal_held.py $(BASE_BANK)/6_final.def $(BANK_BUILD)/6_final.def $(BANK_BUILD)/reports/metal_touched.txt

$(BASE_BANK)/6_final.odb $(BASE_BANK)/3_place_spares.txt $(BASE_BANK)/final/dcache_bank.lef: $(BASE_SUMS) ;

SPARE_LIST  := $(BASE_BANK)/3_place_spares.txt
BANK_LOGS_PLACED := $(BASE_BANK)/logs
SPARES_USED := $(BANK_BUILD)/reports/metal_spares_used.txt

# Setup slack of the tag write data at the slow corner, the base's beside
# the change's, from the sign-off extraction of both
$(BANK_BUILD)/reports/tag_loop.txt: $(BANK_BUILD)/timing/6_final/func_slow/summary.txt flow/tag_loop.py
	env -u MAKEFLAGS $(MAKE) -C $(BASE_SOURCE) -f flow/bank.mk $(BASE_BANK:$(BASE_SOURCE)/%=%)/timing/6_final/func_slow/summary.txt \
		THREADS=$(THREADS) > $(LOGS)/base_timing.log 2>&1 || { tail -20 $(LOGS)/base_timing.log; exit 1; }
	python3 flow/tag_loop.py $(BASE_BANK)/timing/6_final/func_slow/endpoints.txt \
		$(BANK_BUILD)/timing/6_final/func_slow/endpoints.txt > $@
	@cat $@

.PHONY: tag-loop
tag-loop: $(BANK_BUILD)/reports/tag_loop.txt

# The held-wire check must fail on a copy with one untouched wire moved.
metal-held-cases: $(BANK_BUILD)/6_final.odb
	@python3 tests/cases/metal_held_wire_moved.py $(BANK_BUILD)/6_final.def $(LOGS)/metal_held_case.def \
		$(BANK_BUILD)/reports/metal_touched.txt
	@if python3 checks/metal_held.py $(BASE_BANK)/6_final.def $(LOGS)/metal_held_case.def \
		$(BANK_BUILD)/reports/metal_touched.txt > $(LOGS)/metal_held_case.log; then \
		echo "tests/cases/metal_held_wire_moved.py: the check passed a bad layout"; exit 1; fi
	@echo "tests/cases/metal_held_wire_moved.py: rejected"; grep '^FAIL' $(LOGS)/metal_held_case.log

endif

$(STAMPS)/abstract: FORCE $(BANK_BUILD)/3_place.odb flow/bank/abstract.tcl $(FLOW_COMMON)
	$(call stamp,abstract)

$(BANK_BUILD)/dcache_bank.lef: $(STAMPS)/abstract
	$(call PNR_CMD,flow/bank/abstract.tcl,$(LOGS)/4_abstract.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/4_abstract.log; exit 1; }

# Timing views of the placed bank, one session a corner
define timing_view
$(STAMPS)/view_$(1): FORCE $(BANK_BUILD)/3_place.odb flow/bank/views.tcl $(FLOW_COMMON)
	$$(call stamp,view_$(1))

$(BANK_BUILD)/dcache_bank_$(1).lib: $(STAMPS)/view_$(1)
	VIEW_CORNER=$(1) $$(call PNR_CMD,flow/bank/views.tcl,$(LOGS)/4_view_$(1).log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/4_view_$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call timing_view,slow))
$(eval $(call timing_view,typ))
$(eval $(call timing_view,fast))

.PHONY: views
views: $(BANK_BUILD)/dcache_bank_slow.lib $(BANK_BUILD)/dcache_bank_typ.lib $(BANK_BUILD)/dcache_bank_fast.lib

$(STAMPS)/picture: FORCE $(BANK_BUILD)/3_place.odb flow/bank/picture.tcl $(FLOW_COMMON)
	$(call stamp,picture)

$(BANK_BUILD)/dcache_bank.png: $(STAMPS)/picture
	$(call PICTURE_CMD,flow/bank/picture.tcl,$(LOGS)/4_picture.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/4_picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Routed bank: GDS and hand-off views
# ----------------------------------------------------------------------------

FINAL_VIEWS := $(BANK_BUILD)/final
BANK_GDS    := $(BANK_BUILD)/6_final.gds
GDS_MAP     := $(PLATFORM)/sg13g2.map
CELL_GDS    := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
               $(call view,gds,$(TAG_MACRO).gds,sg13g2_sram) \
               $(call view,gds,$(DATA_MACRO).gds,sg13g2_sram)

$(STAMPS)/gds: FORCE $(BANK_BUILD)/6_final.odb flow/gds.py $(GDS_MAP) $(BANK_LEFS) $(CELL_GDS)
	$(call stamp,gds)

# The GDS is streamed from the final DEF, with every cell's own layout.
$(BANK_GDS): $(STAMPS)/gds
	GDS_DEF=$(BANK_BUILD)/6_final.def GDS_OUT=$@ GDS_TOP=dcache_bank GDS_MAP=$(GDS_MAP) \
	GDS_LEFS="$(abspath $(BANK_LEFS))" GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS= \
	$(KLAYOUT) -b -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@grep '^GDS:' $(LOGS)/6_gds.log

# Timing views of the routed bank, one session a corner
define final_view
$(STAMPS)/final_view_$(1): FORCE $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/extract/6_final_$(1).spef flow/bank/views.tcl $(FLOW_COMMON)
	$$(call stamp,final_view_$(1))

$(FINAL_VIEWS)/dcache_bank_$(1).lib: $(STAMPS)/final_view_$(1)
	VIEW_CORNER=$(1) VIEW_STAGE=6_final VIEW_FOLDER=$(FINAL_VIEWS) \
	$$(call PNR_CMD,flow/bank/views.tcl,$(LOGS)/6_view_$(1).log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_view_$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call final_view,slow))
$(eval $(call final_view,typ))
$(eval $(call final_view,fast))

$(STAMPS)/final_abstract: FORCE $(BANK_BUILD)/6_final.odb flow/bank/abstract.tcl $(FLOW_COMMON)
	$(call stamp,final_abstract)

$(FINAL_VIEWS)/dcache_bank.lef: $(STAMPS)/final_abstract
	ABSTRACT_STAGE=6_final ABSTRACT_FOLDER=$(FINAL_VIEWS) \
	$(call PNR_CMD,flow/bank/abstract.tcl,$(LOGS)/6_abstract.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_abstract.log; exit 1; }

$(STAMPS)/final_picture: FORCE $(BANK_BUILD)/6_final.odb flow/bank/picture.tcl $(FLOW_COMMON)
	$(call stamp,final_picture)

$(FINAL_VIEWS)/dcache_bank.png: $(STAMPS)/final_picture
	@mkdir -p $(@D)
	PICTURE_STAGE=6_final PICTURE_FILE=$@ \
	$(call PICTURE_CMD,flow/bank/picture.tcl,$(LOGS)/6_picture.log) > /dev/null 2>&1 \
		|| { tail -20 $(LOGS)/6_picture.log; exit 1; }
	@test -s $@

# After a change in metal the top keeps its layout, so the changed bank's
# abstract must be the base's.
ifneq ($(BASE_COMMIT),)
$(FINAL_VIEWS)/lef_check.txt: $(FINAL_VIEWS)/dcache_bank.lef $(BASE_BANK)/final/dcache_bank.lef checks/lef_same.py
	@python3 checks/lef_same.py $(FINAL_VIEWS)/dcache_bank.lef $(BASE_BANK)/final/dcache_bank.lef > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; cat $@
endif

.PHONY: final-views
final-views: $(FINAL_VIEWS)/dcache_bank_slow.lib $(FINAL_VIEWS)/dcache_bank_typ.lib \
             $(FINAL_VIEWS)/dcache_bank_fast.lib $(FINAL_VIEWS)/dcache_bank.lef

# ----------------------------------------------------------------------------
# Spare cells of the routed bank and their map
# ----------------------------------------------------------------------------

SPARE_MAP  := $(FINAL_VIEWS)/dcache_bank_spares.txt

# $(call spare_check,case,map,log)
spare_check = SPARES_DB=$(BANK_BUILD)/6_final.odb SPARES_LIST=$(SPARE_LIST) SPARES_PREFIX=spare_g \
              SPARES_CASE=$(1) SPARES_MAP=$(2) SPARES_USED=$(SPARES_USED) $(call PNR_CMD,checks/spares.tcl,$(3)) > /dev/null 2>&1

$(STAMPS)/spares: FORCE $(BANK_BUILD)/6_final.odb $(SPARE_LIST) $(SPARES_USED) checks/spares.tcl checks/verdicts.tcl
	$(call stamp,spares)

# The map is written only when every spare passes.
$(SPARE_MAP): $(STAMPS)/spares
	@$(call spare_check,,$@,$(LOGS)/6_spares.log); status=$$?; \
		grep -E '^(pass|FAIL|Spares|  sg13g2|All)' $(LOGS)/6_spares.log || tail -5 $(LOGS)/6_spares.log; exit $$status

# Each edit in tests/cases/spares_*.tcl must make the check fail.
spare-cases: $(BANK_BUILD)/6_final.odb
	@for case in tests/cases/spares_*.tcl; do \
		if $(call spare_check,$$case,$(LOGS)/spare_case_map.txt,$(LOGS)/spare_case.log); then \
			echo "$$case: the check passed a bad layout"; exit 1; \
		fi; \
		grep -q '^FAIL' $(LOGS)/spare_case.log || { echo "$$case: the check did not run"; exit 1; }; \
		echo "$$case: rejected"; grep '^FAIL' $(LOGS)/spare_case.log; \
	done

.PHONY: spares spare-cases metal-held-cases
spares: $(SPARE_MAP)

# ----------------------------------------------------------------------------
# Sign-off extraction and timing
# ----------------------------------------------------------------------------

include flow/common/timing.mk

BANK_LIBS_slow := $(BANK_LIBS)
BANK_LIBS_fast := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
                  $(call view,lib,$(TAG_MACRO)_fast_1p32V_m55C.lib,sg13g2_sram) \
                  $(call view,lib,$(DATA_MACRO)_fast_1p32V_m55C.lib,sg13g2_sram)

# The routed stage, the ECO's result, which must meet hold in every mode
# and corner, and the final database
BANK_TIMED := 5_2_route 5_3_eco 6_final

$(foreach stage,$(BANK_TIMED),$(eval $(BANK_BUILD)/$(stage).def: $(BANK_BUILD)/$(stage).odb ;))
$(foreach stage,$(BANK_TIMED),$(eval $(call stage_extraction,$(BANK_BUILD),$(stage),$(BANK_LEFS))))
$(foreach stage,$(BANK_TIMED),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval \
  $(call stage_timing,$(BANK_BUILD),$(stage),$(BANK_LEFS),$(BANK_SDC),$(mode),$(corner),$(BANK_LIBS_$(corner)),$(if \
  $(filter 5_3_eco,$(stage)),TIMING_HOLD_FLOOR=0))))))

# Timing repair on the routed bank's sign-off parasitics, its cells' nets
# routed again, then timed on a new extraction
$(eval $(call stage,eco,5_3_eco,$(BANK_BUILD)/5_2_route.odb $(BANK_BUILD)/extract/5_2_route_slow.spef \
  $(BANK_BUILD)/extract/5_2_route_fast.spef flow/common/parasitics.tcl flow/common/eco_nets.tcl))

.PHONY: eco timing timing-route
eco: $(call stage_summaries,$(BANK_BUILD),5_3_eco)
	$(call timing_table,$(BANK_BUILD),5_3_eco)

timing: $(call stage_summaries,$(BANK_BUILD),6_final)
	$(call timing_table,$(BANK_BUILD),6_final)

timing-route: $(call stage_summaries,$(BANK_BUILD),5_2_route)
	$(call timing_table,$(BANK_BUILD),5_2_route)

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

EQUIV_BUILD  ?= $(BANK_BUILD)_equiv
EQUIV_STAMPS := $(EQUIV_BUILD)/stamps
EQUIV_LOGS   := $(EQUIV_BUILD)/logs

# The check takes a copy of the placed netlist without scan_out, which the
# RTL ties to 0 and the layout drives from the chain ends.
$(EQUIV_STAMPS)/netlist: FORCE $(BANK_BUILD)/3_place.odb flow/bank/netlist.tcl $(FLOW_COMMON)
	$(call stamp,netlist)

$(EQUIV_BUILD)/3_place.v: $(EQUIV_STAMPS)/netlist
	@mkdir -p $(EQUIV_LOGS)
	PLACED_NETLIST=$@ CHECK_NETLIST=$(EQUIV_BUILD)/3_place_check.v \
	$(call PNR_CMD,flow/bank/netlist.tcl,$(EQUIV_LOGS)/netlist.log) > /dev/null 2>&1 \
		|| { tail -20 $(EQUIV_LOGS)/netlist.log; exit 1; }

$(EQUIV_BUILD)/3_place_check.v: $(EQUIV_BUILD)/3_place.v ;

# Inputs of one check: $(call equiv_inputs,netlist,folder)
equiv_inputs = EQUIV_TOP=dcache_bank \
               EQUIV_SOURCES="$(BANK_RTL)" \
               EQUIV_LIBS="$(BANK_LIBS)" \
               EQUIV_NETLIST=$(1) \
               EQUIV_REMOVED_PORTS=scan_out \
               EQUIV_RESET_STAGE=u_reset_stage.released \
               EQUIV_HINTS=$(BANK_BUILD)/reports/synth/stages \
               EQUIV_FOLDER=$(2)

$(EQUIV_STAMPS)/proof: FORCE $(EQUIV_BUILD)/3_place_check.v $(BANK_RTL) $(BANK_LIBS) $(EQUIV_SCRIPT) $(EQUIV_JOB)
	$(call stamp,proof)

# equiv.txt holds the verdict lines and is written only on a proof.
$(EQUIV_BUILD)/equiv.txt: $(EQUIV_STAMPS)/proof
	@rm -f $@
	$(call equiv_inputs,$(EQUIV_BUILD)/3_place_check.v,$(EQUIV_BUILD)/proof) $(EQUIV_CMD)
	cp $(EQUIV_BUILD)/proof/equiv.txt $@

# Each netlist that a case in tests/cases makes must fail the check.
equiv-cases: $(EQUIV_BUILD)/3_place_check.v
	@mkdir -p $(EQUIV_BUILD)/cases
	@for case in tests/cases/equiv_*.tcl; do \
		name=$$(basename $$case .tcl); \
		tclsh $$case $< $(EQUIV_BUILD)/cases/$$name.v || exit 1; \
		if $(call equiv_inputs,$(EQUIV_BUILD)/cases/$$name.v,$(EQUIV_BUILD)/cases/$$name) $(EQUIV_CMD); then \
			echo "$$case: the check passed a bad netlist"; exit 1; \
		fi; \
		echo "$$case: rejected"; \
	done

.PHONY: equiv equiv-cases
equiv: $(EQUIV_BUILD)/equiv.txt
	@cat $<

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan macros pins scan pdn place abstract picture check check-final check-cases clean \
        cts grt route final gds routed

synth:     $(BANK_NETLIST)
floorplan: $(BANK_BUILD)/2_1_floorplan.odb
macros:    $(BANK_BUILD)/2_2_macros.odb
pins:      $(BANK_BUILD)/2_3_pins.odb
scan:      $(BANK_BUILD)/2_4_scan.odb
pdn:       $(BANK_BUILD)/2_5_pdn.odb
abstract:  $(BANK_BUILD)/dcache_bank.lef
picture:   $(BANK_BUILD)/dcache_bank.png
cts:       $(BANK_BUILD)/4_cts.odb
grt:       $(BANK_BUILD)/5_1_grt.odb
route:     $(BANK_BUILD)/5_2_route.odb
final:     $(BANK_BUILD)/6_final.odb
gds:       $(BANK_GDS)

# Everything that the top level and sign-off take from the routed bank
routed: synth final gds final-views $(FINAL_VIEWS)/dcache_bank.png $(SPARE_MAP) check-final $(if $(BASE_COMMIT),$(FINAL_VIEWS)/lef_check.txt)
	@grep -E '^(Global route|Supply stacks)' $(BANK_LOGS_PLACED)/2_5_pdn.log $(BANK_LOGS_PLACED)/5_1_grt.log
	@grep -E '^(Spares of|Spares used|pass  distance)' $(LOGS)/6_spares.log
	@echo "Timing of the routed bank, extracted, worst slack by group:"
	@for check in slow_setup slow_hold fast_setup fast_hold; do \
		echo "$$check"; grep -E '^(clk|asynchronous) ' $(BANK_BUILD)/reports/final_$$check.rpt; done

# Placement ends with the floorplan and scan check, which CI runs.
place: $(BANK_BUILD)/3_place.odb
	@grep -E '^(Floorplan|Placed|Scan chain|Spares|Unclocked)' $(LOGS)/2_1_floorplan.log $(LOGS)/3_place.log
	@echo "Setup at the slow corner, placed, before timing repair:"
	@cat $(BANK_BUILD)/reports/place_wns_before_repair.rpt $(BANK_BUILD)/reports/place_tns_before_repair.rpt
	@echo "Setup at the slow corner, placed, after timing repair:"
	@cat $(BANK_BUILD)/reports/place_wns.rpt $(BANK_BUILD)/reports/place_tns.rpt $(BANK_BUILD)/reports/place_worst_slack.rpt
	$(MAKE) -f flow/bank.mk check

check: $(BANK_BUILD)/3_place.odb
	$(call PNR_CMD,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log) > /dev/null 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|All)' $(LOGS)/check_floorplan.log; exit $$status

# The same check on the routed bank, whose utilisation also counts the
# clock tree, the repair buffers and the diodes
check-final: $(BANK_BUILD)/6_final.odb
	CHECK_DEF=$(BANK_BUILD)/6_final.def $(call PNR_CMD,flow/check_floorplan.tcl,$(LOGS)/check_final.log) > /dev/null 2>&1; \
		status=$$?; grep -E '^(FAIL|All)|utilisation' $(LOGS)/check_final.log; exit $$status

# Each bad layout in tests/cases must make the check fail.
check-cases: $(BANK_BUILD)/3_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
		if CHECK_CASE=$$case $(call PNR_CMD,flow/check_floorplan.tcl,$(LOGS)/check_case.log) > /dev/null 2>&1; then \
			echo "$$case: the check passed a bad layout"; exit 1; \
		fi; \
		grep -q '^FAIL' $(LOGS)/check_case.log || { echo "$$case: the check did not run"; tail -3 $(LOGS)/check_case.log; exit 1; }; \
		echo "$$case: rejected"; grep '^FAIL' $(LOGS)/check_case.log; \
	done

clean:
	rm -rf $(BANK_BUILD)
