# ============================================================================
# eco_top.mk : top level of release 1.1 on the ECO bank
# ============================================================================

include tools/tools.mk
include flow/eco_sources.mk

.PHONY: timing-released decision final gds compare eco-stage
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SDC      := constraints/dcache/dcache.sdc

ECO_BANK_LIB_slow := $(ECO_BANK_VIEWS)/dcache_bank_slow.lib
ECO_BANK_LIB_typ  := $(ECO_BANK_VIEWS)/dcache_bank_typ.lib
ECO_BANK_LIB_fast := $(ECO_BANK_VIEWS)/dcache_bank_fast.lib

# The release's stage scripts read their inputs from the environment.
export PLATFORM_DIR TOP_SDC
export BUILD_DIR     := $(ECO_TOP)
export NUM_THREADS   := $(THREADS)
export BANK_LIB      := $(ECO_BANK_LIB_slow)
export BANK_FAST_LIB := $(ECO_BANK_LIB_fast)

# ----------------------------------------------------------------------------
# Released top
# ----------------------------------------------------------------------------

# The routed top of release 1.0, taken as it is: its final database and
# DEF become the stage "released" of this folder.
$(ECO_TOP)/released.sums: $(RELEASE_TOP)/6_final.def $(RELEASE_TOP)/6_final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(RELEASE_TOP)/6_final.def $(RELEASE_TOP)/6_final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/released.def: $(ECO_TOP)/released.sums
	cp $(RELEASE_TOP)/6_final.odb $(ECO_TOP)/released.odb
	cp $(RELEASE_TOP)/6_final.def $@

$(ECO_TOP)/released.odb: $(ECO_TOP)/released.def ;

# ----------------------------------------------------------------------------
# Timing with the bank views of release 1.1
# ----------------------------------------------------------------------------

# The release's own extraction and timing sessions, at the typical corner too
TIMING_CORNERS := slow typ fast
include flow/common/timing.mk

ECO_TOP_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ECO_BANK_LEF)
ECO_TOP_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_BANK_LIB_slow)
ECO_TOP_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ECO_BANK_LIB_typ)
ECO_TOP_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ECO_BANK_LIB_fast)

# The released top, and the ECO stage's result, which must meet hold in
# every mode and corner as the release's last round had to
ECO_TOP_TIMED := released 5_4_eco

$(foreach stage,$(ECO_TOP_TIMED),$(eval $(call stage_extraction,$(ECO_TOP),$(stage),$(ECO_TOP_LEFS))))
$(foreach stage,$(ECO_TOP_TIMED),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval \
  $(call stage_timing,$(ECO_TOP),$(stage),$(ECO_TOP_LEFS),$(TOP_SDC),$(mode),$(corner),$(ECO_TOP_LIBS_$(corner)),$(if \
  $(filter 5_4_eco,$(stage)),TIMING_HOLD_FLOOR=0))))))

timing-released: $(call stage_summaries,$(ECO_TOP),released)
	$(call timing_table,$(ECO_TOP),released)

# ----------------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------------

# A top ECO stage is called for by a miss: a negative setup or hold slack,
# or a missing endpoint, in any mode and corner of the released top.
$(ECO_TOP)/decision.txt: $(call stage_summaries,$(ECO_TOP),released)
	@{ echo "Released top with the bank views of $(ECO_BANK_VIEWS), sign-off extraction:"; \
	   head -1 $<; \
	   for file in $^; do sed -n '2,3p' $$file; done; \
	} > $@.new
	@awk 'NR > 2 && ($$4 < 0 || $$5 > 0) { misses++ } \
	      END { print ""; print "misses " misses + 0; \
	            print "top ECO stage: " (misses ? "sizing round" : "none") }' $@.new >> $@.new
	@mv $@.new $@
	@cat $@

decision: $(ECO_TOP)/decision.txt

# ----------------------------------------------------------------------------
# Top ECO stage, only on a miss
# ----------------------------------------------------------------------------

# The release's sizing round on the released top, with the new bank views:
# only cells on failing paths are sized or buffered, and only their nets
# are routed again. ECO_TOP_TRIM = 1 sizes the bank clock pins' delay cells
# first, where the new bank's clock insertion has moved.
ECO_TOP_TRIM ?= 0

$(ECO_TOP)/eco_setting.txt: FORCE
	@mkdir -p $(@D)
	@echo "ECO_TOP_TRIM=$(ECO_TOP_TRIM)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call timing_sums,$(ECO_TOP)/5_4_eco.sums,flow/top/eco.tcl flow/top/backend.tcl flow/common/parasitics.tcl \
  flow/common/eco_nets.tcl flow/top/clock_latency.tcl flow/top/trim.tcl $(ECO_TOP)/released.def \
  $(ECO_TOP)/extract/released_slow.spef $(ECO_TOP)/extract/released_fast.spef $(TOP_SDC) \
  $(ECO_BANK_LIB_slow) $(ECO_BANK_LIB_fast) $(ECO_BANK_LEF) $(ECO_TOP)/eco_setting.txt))

$(ECO_TOP)/5_4_eco.def: $(ECO_TOP)/5_4_eco.sums
	ECO_FROM=released ECO_TO=5_4_eco ECO_UNBUFFER=0 ECO_TRIM=$(ECO_TOP_TRIM) ECO_SIZE_ONLY=1 ECO_REROUTE_ALL=0 \
	$(call PNR_CMD,flow/top/eco.tcl,$(ECO_TOP)/5_4_eco.log)

# The release's final step on the stage's result writes 6_final.odb, .def,
# .v and .spef into this folder.
$(ECO_TOP)/6_final.log: $(ECO_TOP)/5_4_eco.def
	$(call PNR_CMD,flow/top/final.tcl,$@)

eco-stage: $(call stage_summaries,$(ECO_TOP),5_4_eco) $(ECO_TOP)/6_final.log
	@{ cat $(ECO_TOP)/decision.txt; echo; \
	   echo "After the top ECO stage (5_4_eco), sign-off extraction:"; \
	   head -1 $(firstword $(call stage_summaries,$(ECO_TOP),5_4_eco)); \
	   for file in $(call stage_summaries,$(ECO_TOP),5_4_eco); do sed -n '2,3p' $$file; done; \
	   echo; grep -h '^ECO' $(ECO_TOP)/5_4_eco.log; \
	} > $(ECO_TOP)/eco_stage.txt
	@cat $(ECO_TOP)/eco_stage.txt

# ----------------------------------------------------------------------------
# Final top of release 1.1
# ----------------------------------------------------------------------------

# Without a miss, the released files are the top of release 1.1 as they
# are. A miss runs the ECO stage in a make of its own, since its targets
# exist only then.
ECO_TOP_FILES := 6_final.def 6_final.odb 6_final.v 6_final.spef

$(ECO_TOP)/6_final.def: $(ECO_TOP)/decision.txt
	@if grep -qx 'top ECO stage: none' $<; then \
		rm -f $(ECO_TOP)/eco_stage.txt; \
		for file in $(ECO_TOP_FILES); do cp $(RELEASE_TOP)/$$file $(ECO_TOP)/$$file || exit 1; done; \
		echo "eco_top: no miss, the released top is taken as it is"; \
	else \
		$(MAKE) -f flow/eco_top.mk eco-stage || exit 1; \
	fi
	@test -s $@

$(addprefix $(ECO_TOP)/,$(filter-out 6_final.def,$(ECO_TOP_FILES))): $(ECO_TOP)/6_final.def ;

final: $(ECO_TOP)/6_final.def

# ----------------------------------------------------------------------------
# GDS with the ECO bank
# ----------------------------------------------------------------------------

# The release's own GDS rule, on this folder's final DEF and the ECO bank.
# The DEF is held as it is, since top.mk would trace it back through the
# release's layout stages, which this folder does not hold.
$(ECO_TOP)/dcache.gds: $(ECO_TOP)/6_final.def FORCE
	$(MAKE) -f flow/top.mk -o $(ECO_TOP)/6_final.def $@ \
		TOP_BUILD=$(ECO_TOP) BANK_LEF=$(ECO_BANK_LEF) BANK_GDS=$(ECO_BANK_GDS)

gds: $(ECO_TOP)/dcache.gds

# ----------------------------------------------------------------------------
# Comparison with release 1.0's GDS
# ----------------------------------------------------------------------------

# Only the bank cell may differ, and the top cell too where the ECO stage
# ran. Cells that only one GDS holds must lie in those cells alone.
$(ECO_TOP)/gds_compare.txt: $(ECO_TOP)/dcache.gds $(RELEASE_TOP)/dcache.gds flow/gds_compare.py $(ECO_TOP)/decision.txt
	@sha256sum $(RELEASE_TOP)/dcache.gds $(ECO_TOP)/dcache.gds $(RELEASE_BANK)/6_final.gds $(ECO_BANK_GDS) > $@.new
	@cells=dcache_bank; grep -qx 'top ECO stage: none' $(ECO_TOP)/decision.txt || cells="dcache_bank dcache"; \
	COMPARE_BEFORE=$(RELEASE_TOP)/dcache.gds COMPARE_AFTER=$(ECO_TOP)/dcache.gds COMPARE_CELLS="$$cells" \
	$(KLAYOUT) -b -r flow/gds_compare.py >> $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

compare: $(ECO_TOP)/gds_compare.txt

# Each edited copy must get the comparison's expected line: a change in the
# top cell fails it, and a change inside the bank cell passes.
ECO_COMPARE_CASES := $(ECO_TOP)/cases

# $(call compare_case,edit,expected line)
define compare_case
	CASE_GDS=$(ECO_TOP)/dcache.gds CASE_OUT=$(ECO_COMPARE_CASES)/$(1).gds CASE_EDIT=$(1) \
	$(KLAYOUT) -b -r tests/cases/gds_compare_edit.py > $(ECO_COMPARE_CASES)/$(1).make.log 2>&1 || \
		{ cat $(ECO_COMPARE_CASES)/$(1).make.log; exit 1; }; \
	COMPARE_BEFORE=$(RELEASE_TOP)/dcache.gds COMPARE_AFTER=$(ECO_COMPARE_CASES)/$(1).gds COMPARE_CELLS=dcache_bank \
	$(KLAYOUT) -b -r flow/gds_compare.py > $(ECO_COMPARE_CASES)/$(1).log 2>&1; \
	grep -q '$(2)' $(ECO_COMPARE_CASES)/$(1).log || { echo "$(1): expected '$(2)'"; cat $(ECO_COMPARE_CASES)/$(1).log; exit 1; }; \
	echo "$(1): $$(grep -E '^(PASS|FAIL)' $(ECO_COMPARE_CASES)/$(1).log)"; \
	rm -f $(ECO_COMPARE_CASES)/$(1).gds
endef

.PHONY: compare-cases
compare-cases: $(ECO_TOP)/gds_compare.txt
	@rm -rf $(ECO_COMPARE_CASES); mkdir -p $(ECO_COMPARE_CASES)
	@$(call compare_case,top_moved,^FAIL: GDS compare: 1 differences outside dcache_bank: dcache differs)
	@$(call compare_case,top_new,^FAIL: GDS compare: .*case_marker (in dcache) is in the second GDS alone)
	@$(call compare_case,bank_added,^PASS: GDS compare: 1 cells differ)
