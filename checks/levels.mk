# ============================================================================
# levels.mk : flat timing, clock levels and TopMetal2 spacing
# ============================================================================

include tools/tools.mk

.PHONY: flat-timing clock-levels tm2-spacing levels-cases levels-sessions levels-trial-inputs

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

LEVELS_BUILD    ?= build/levels
LEVELS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LEVELS_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

LEVELS_MODES   ?= func shift mbist
LEVELS_CORNERS ?= slow typ fast
LEVELS_SDC   := constraints/dcache/dcache.sdc

# Cell and SRAM views of each corner, as sign-off names them. The tag
# SRAM's view is in the kit alone.
LEVELS_CORNER_slow := slow_1p08V_125C
LEVELS_CORNER_typ  := typ_1p20V_25C
LEVELS_CORNER_fast := fast_1p32V_m40C
LEVELS_LIBS_slow := $(LEVELS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(LEVELS_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(LEVELS_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
LEVELS_LIBS_typ  := $(LEVELS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(LEVELS_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                    $(LEVELS_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
LEVELS_LIBS_fast := $(LEVELS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(LEVELS_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(LEVELS_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
LEVELS_MACRO_CELLS := RM_IHPSG13_*

# Setup uncertainty of the specification, for the time that the bank's
# outputs leave the top
LEVELS_SETUP_UNCERTAINTY := 0.26

# The final layouts: each level's netlist and parasitics as its sign-off
# run exported them, the bank's timing views, and the top's GDS.
LEVELS_TRIAL ?= 0
ifeq ($(LEVELS_TRIAL),1)

# Trial on the placed top, whose wires are estimated from the placement and
# whose clock has no tree yet, with the routed bank of an earlier RTL
LEVELS_TOP_DB        ?= build/top_ref/5_place.odb
LEVELS_TOP_NETLIST   ?= $(LEVELS_BUILD)/trial/dcache_place.v
LEVELS_TOP_SPEF_slow ?= $(LEVELS_BUILD)/trial/dcache_place.spef
LEVELS_TOP_SPEF_typ  ?= $(LEVELS_BUILD)/trial/dcache_place.spef
LEVELS_TOP_SPEF_fast ?= $(LEVELS_BUILD)/trial/dcache_place.spef
LEVELS_TOP_CLOCK     ?= ideal
LEVELS_TOP_SIGNOFF   ?= build/signoff/dcache/report.json
LEVELS_BANK_NETLIST  ?= build/bank_ref/6_final.v
LEVELS_BANK_SPEF_DIR ?= build/signoff/bank_timing/parasitics
LEVELS_BANK_VIEWS    ?= build/bank_ref
LEVELS_BANK_SIGNOFF  ?= build/signoff/bank_timing/report.json
LEVELS_TM2_LAYOUT    ?= build/top_ref/5_place.def
LEVELS_BANK_LEF      ?= build/bank_ref/dcache_bank.lef

else

LEVELS_TOP_NETLIST   ?= build/signoff/dcache/layout/final.v
LEVELS_TOP_SPEF_slow ?= build/signoff/dcache/parasitics/$(LEVELS_CORNER_slow).spef
LEVELS_TOP_SPEF_typ  ?= build/signoff/dcache/parasitics/$(LEVELS_CORNER_typ).spef
LEVELS_TOP_SPEF_fast ?= build/signoff/dcache/parasitics/$(LEVELS_CORNER_fast).spef
LEVELS_TOP_CLOCK     ?= propagated
LEVELS_TOP_SIGNOFF   ?= build/signoff/dcache/report.json
LEVELS_BANK_NETLIST  ?= build/signoff/dcache_bank/layout/final.v
LEVELS_BANK_SPEF_DIR ?= build/signoff/dcache_bank/parasitics
LEVELS_BANK_VIEWS    ?= build/dcache_bank
LEVELS_BANK_SIGNOFF  ?= build/signoff/dcache_bank/report.json
LEVELS_TM2_LAYOUT    ?= build/dcache/dcache.gds
LEVELS_BANK_LEF      ?= build/dcache_bank/dcache_bank.lef

endif

LEVELS_BANK_SPEF_slow ?= $(LEVELS_BANK_SPEF_DIR)/$(LEVELS_CORNER_slow).spef
LEVELS_BANK_SPEF_typ  ?= $(LEVELS_BANK_SPEF_DIR)/$(LEVELS_CORNER_typ).spef
LEVELS_BANK_SPEF_fast ?= $(LEVELS_BANK_SPEF_DIR)/$(LEVELS_CORNER_fast).spef
LEVELS_BANK_LIB_slow  ?= $(LEVELS_BANK_VIEWS)/dcache_bank_slow.lib
LEVELS_BANK_LIB_typ   ?= $(LEVELS_BANK_VIEWS)/dcache_bank_typ.lib
LEVELS_BANK_LIB_fast  ?= $(LEVELS_BANK_VIEWS)/dcache_bank_fast.lib

# A DEF is read with these LEFs and the platform's layer map.
LEVELS_TM2_LEFS := $(LEVELS_PLATFORM)/lef/sg13g2_tech.lef \
                   $(LEVELS_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(LEVELS_BANK_LEF)
LEVELS_TM2_MAP  := $(LEVELS_PLATFORM)/sg13g2.map
LEVELS_TM2_ARGS  = $(addprefix --lef ,$(LEVELS_TM2_LEFS)) --map $(LEVELS_TM2_MAP) --top dcache

# ----------------------------------------------------------------------------
# Trial inputs from the placed top
# ----------------------------------------------------------------------------

$(LEVELS_BUILD)/trial/dcache_place.v $(LEVELS_BUILD)/trial/dcache_place.spef &: $(LEVELS_TOP_DB) checks/top_estimate.tcl
	@mkdir -p $(LEVELS_BUILD)/trial
	@ESTIMATE_DB=$(LEVELS_TOP_DB) \
	ESTIMATE_LIBS="$(firstword $(LEVELS_LIBS_slow)) $(LEVELS_BANK_LIB_slow)" \
	ESTIMATE_RC=$(LEVELS_PLATFORM)/setRC.tcl \
	ESTIMATE_SPEF=$(LEVELS_BUILD)/trial/dcache_place.spef \
	ESTIMATE_NETLIST=$(LEVELS_BUILD)/trial/dcache_place.v \
	$(call PNR_CMD,checks/top_estimate.tcl,$(LEVELS_BUILD)/trial/estimate.tool.log) \
		> $(LEVELS_BUILD)/trial/estimate.log 2>&1; \
	grep -q '^PASS: estimated parasitics' $(LEVELS_BUILD)/trial/estimate.log || \
		{ tail -5 $(LEVELS_BUILD)/trial/estimate.log; rm -f $(LEVELS_BUILD)/trial/dcache_place.*; exit 1; }

levels-trial-inputs: $(LEVELS_BUILD)/trial/dcache_place.v

ifeq ($(LEVELS_TRIAL),1)
LEVELS_SESSION_INPUTS := levels-trial-inputs
endif

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

# One session for each view, mode and corner: the top through the bank's
# timing view first, then the flat top, which compares its boundary with
# that session's and also measures the clock arrival.
# $(call levels_session,view,mode,corner)
define levels_session
	rm -rf $(LEVELS_BUILD)/$(1)_$(2)_$(3); mkdir -p $(LEVELS_BUILD)/$(1)_$(2)_$(3); \
	LEVELS_VIEW=$(1) LEVELS_MODE=$(2) LEVELS_CORNER=$(3) \
	LEVELS_TOP_CLOCK=$(LEVELS_TOP_CLOCK) \
	LEVELS_REPORT=$(LEVELS_BUILD)/$(1)_$(2)_$(3) \
	LEVELS_LIBS="$(LEVELS_LIBS_$(3))" \
	LEVELS_MACRO_CELLS="$(LEVELS_MACRO_CELLS)" \
	LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) \
	LEVELS_TOP_SPEF=$(LEVELS_TOP_SPEF_$(3)) \
	LEVELS_BANK_NETLIST=$(LEVELS_BANK_NETLIST) \
	LEVELS_BANK_SPEF=$(LEVELS_BANK_SPEF_$(3)) \
	LEVELS_BANK_LIB=$(LEVELS_BANK_LIB_$(3)) \
	LEVELS_BANK_BUDGETS=signoff/dcache_bank.toml \
	LEVELS_LIBERTY_RESULT=$(LEVELS_BUILD)/liberty_$(2)_$(3)/boundary.tsv \
	LEVELS_TOP_SIGNOFF=$(LEVELS_TOP_SIGNOFF) \
	LEVELS_BANK_SIGNOFF=$(LEVELS_BANK_SIGNOFF) \
	LEVELS_SDC=$(LEVELS_SDC) \
	LEVELS_SETUP_UNCERTAINTY=$(LEVELS_SETUP_UNCERTAINTY) \
	$(call PNR_CMD,checks/flat_timing.tcl,$(LEVELS_BUILD)/$(1)_$(2)_$(3)/tool.log) \
		> $(LEVELS_BUILD)/$(1)_$(2)_$(3)/session.log 2>&1; \
	echo $$? > $(LEVELS_BUILD)/$(1)_$(2)_$(3)/status
endef

# Every session runs afresh, and its verdict is read by the targets below.
levels-sessions: $(LEVELS_SESSION_INPUTS)
	@$(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS), \
		$(call levels_session,liberty,$(mode),$(corner)); \
		$(call levels_session,flat,$(mode),$(corner));))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# A session passes only with its own pass line and exit status 0.
# $(call levels_verdict,folder,file,pass line)
levels_verdict = if test "$$(cat $(1)/status 2>/dev/null)" = 0 && grep -qx '$(3)' $(1)/$(2); then \
		echo "$(3)"; else grep -h '^$(subst PASS:,FAIL:,$(3))' $(1)/$(2) 2>/dev/null || echo "FAIL: $(1)/$(2) ends without a verdict"; status=1; fi

flat-timing: levels-sessions
	@status=0; \
	$(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS), \
		sed -n '/^Timing of dcache/,/^Clock arrival/{/^Clock arrival/!p;}' $(LEVELS_BUILD)/flat_$(mode)_$(corner)/session.log; \
		$(call levels_verdict,$(LEVELS_BUILD)/liberty_$(mode)_$(corner),session.log,PASS: liberty $(mode) $(corner)); \
		$(call levels_verdict,$(LEVELS_BUILD)/flat_$(mode)_$(corner),session.log,PASS: flat $(mode) $(corner));)) \
	exit $$status

# ----------------------------------------------------------------------------
# Clock arrival across the levels
# ----------------------------------------------------------------------------

# The flat session writes the clock report, with its own verdict, whatever
# its timing verdict.
clock-levels: levels-sessions
	@status=0; \
	$(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS), \
		if test -s $(LEVELS_BUILD)/flat_$(mode)_$(corner)/clock_levels.rpt; then \
			grep -E '^(Clock|  clock |  [a-z_]+ +(top|u_bank))' $(LEVELS_BUILD)/flat_$(mode)_$(corner)/clock_levels.rpt; \
			grep -E 'MISSED' $(LEVELS_BUILD)/flat_$(mode)_$(corner)/clock_levels.rpt; fi; \
		if grep -qx 'PASS: clock levels $(mode) $(corner)' $(LEVELS_BUILD)/flat_$(mode)_$(corner)/clock_levels.rpt 2>/dev/null; then \
			echo 'PASS: clock levels $(mode) $(corner)'; \
		else grep -h '^FAIL' $(LEVELS_BUILD)/flat_$(mode)_$(corner)/clock_levels.rpt 2>/dev/null || \
			echo 'FAIL: clock levels $(mode) $(corner): no clock report'; status=1; fi;)) \
	exit $$status

# ----------------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------------

tm2-spacing:
	@mkdir -p $(LEVELS_BUILD)/tm2
	@$(PYTHON_EXE) checks/tm2_spacing.py $(LEVELS_TM2_LAYOUT) $(LEVELS_TM2_ARGS) \
		--report $(LEVELS_BUILD)/tm2/faults.txt > $(LEVELS_BUILD)/tm2/check.log 2>&1; status=$$?; \
	grep -v '^Warning' $(LEVELS_BUILD)/tm2/check.log; \
	test $$status -eq 0 && grep -q '^PASS: TM2.bR' $(LEVELS_BUILD)/tm2/check.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

LEVELS_CASES := $(LEVELS_BUILD)/cases

# Each bad layout must be rejected with the check's own failure line, and
# the layout at the rule's limits must pass, so that a check which rejects
# everything is seen too.
# $(call tm2_case,name,layout,expected line)
define tm2_case
	$(PYTHON_EXE) checks/tm2_spacing.py $(2) > $(LEVELS_CASES)/$(1).log 2>&1; \
	grep -q '$(3)' $(LEVELS_CASES)/$(1).log || { echo "$(1): expected '$(3)'"; cat $(LEVELS_CASES)/$(1).log; exit 1; }; \
	echo "$(1): $$(grep -E '^(PASS|FAIL)' $(LEVELS_CASES)/$(1).log)"
endef

# Bad bank parasitics, each timed flat in func at the slow corner alone
# $(call timing_case,name,target,expected line)
define timing_case
	tclsh tests/cases/$(1).tcl $(LEVELS_BANK_SPEF_slow) $(LEVELS_CASES)/$(1).spef > $(LEVELS_CASES)/$(1).make.log 2>&1 || \
		{ cat $(LEVELS_CASES)/$(1).make.log; exit 1; }; \
	$(MAKE) -s -f checks/levels.mk $(2) -o levels-trial-inputs LEVELS_MODES=func LEVELS_CORNERS=slow \
		LEVELS_BUILD=$(LEVELS_CASES)/$(1) LEVELS_BANK_SPEF_slow=$(LEVELS_CASES)/$(1).spef \
		LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) LEVELS_TOP_SPEF_slow=$(LEVELS_TOP_SPEF_slow) \
		> $(LEVELS_CASES)/$(1).log 2>&1 && { echo "$(1): the check passed bad parasitics"; exit 1; }; \
	grep -q '$(3)' $(LEVELS_CASES)/$(1).log || { echo "$(1): expected '$(3)'"; tail -5 $(LEVELS_CASES)/$(1).log; exit 1; }; \
	echo "$(1): rejected"; grep -m 1 '$(3)' $(LEVELS_CASES)/$(1).log
endef

levels-cases: $(LEVELS_SESSION_INPUTS)
	@mkdir -p $(LEVELS_CASES)
	@$(call timing_case,levels_net_unannotated,flat-timing,^FAIL: flat func slow: .*loaded nets without parasitics)
	@$(call timing_case,levels_spef_truncated,flat-timing,^FAIL: flat func slow: u_bank0 parasitics not read)
	@$(call timing_case,levels_clock_leaf_loaded,clock-levels,^FAIL: clock levels func slow: .*register skew)
	@mkdir -p $(LEVELS_CASES)
	@$(PYTHON_EXE) tests/cases/tm2_strap_close.py $(LEVELS_CASES)/tm2_strap_close.gds \
		$(LEVELS_TM2_LAYOUT) $(LEVELS_TM2_ARGS) > $(LEVELS_CASES)/tm2_strap_close.make.log 2>&1 || \
		{ cat $(LEVELS_CASES)/tm2_strap_close.make.log; exit 1; }
	@$(call tm2_case,tm2_strap_close,$(LEVELS_CASES)/tm2_strap_close.gds,^FAIL: TM2.bR: 1 spaces)
	@$(PYTHON_EXE) tests/cases/tm2_limits.py $(LEVELS_CASES)/tm2_limits_over.gds over > /dev/null
	@$(call tm2_case,tm2_limits_over,$(LEVELS_CASES)/tm2_limits_over.gds,^FAIL: TM2.bR: 3 spaces)
	@$(PYTHON_EXE) tests/cases/tm2_limits.py $(LEVELS_CASES)/tm2_limits_within.gds within > /dev/null
	@$(call tm2_case,tm2_limits_within,$(LEVELS_CASES)/tm2_limits_within.gds,^PASS: TM2.bR)
