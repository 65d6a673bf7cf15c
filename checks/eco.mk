# ============================================================================
# eco.mk : top, project checks and hand-off of release 1.1
# ============================================================================

include flow/eco_sources.mk

.PHONY: eco-layout-top eco-signoff-top eco-signoff-checks eco-signoff-power \
        eco-signoff-levels eco-signoff-mbist signoff-eco bench-eco mutants-eco early-eco \
        handoff-eco

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The released top timed with the ECO bank's views, the top ECO stage where
# that timing misses, the GDS with the ECO bank, and its comparison with
# release 1.0's GDS
eco-layout-top: layout-top layout-bank-eco
	$(MAKE) -f flow/eco_top.mk final gds compare compare-cases

# The top's levels check reads the ECO bank's own run, which must come first.
eco-signoff-top: eco-layout-top eco-sources
	signoff run signoff/$(ECO_TOP_NAME).toml -D eco_design=$(ECO_TOP_DESIGN) -D eco_top=$(ECO_TOP) \
		-D bank_views=$(ECO_BANK_VIEWS) -D bank_gds=$(ECO_BANK_GDS) -D bank_report=$(ECO_BANK_SIGNOFF)/report.json \
		$(SIGNOFF_OPTIONS)

# ----------------------------------------------------------------------------
# Function and early checks of release 1.1, for CI
# ----------------------------------------------------------------------------

# Bench, coverage and mutants of both levels on the patched copy, each in a
# folder of its own
bench-eco: eco-sources
	signoff lock
	signoff run signoff/$(ECO_TOP_NAME).toml --only lock,design,bench,coverage -D eco_design=$(ECO_TOP_DESIGN) \
		--out build/signoff/$(ECO_TOP_NAME)_bench
	signoff run signoff/$(ECO_BANK_NAME).toml --only lock,design,bench,coverage --out build/signoff/$(ECO_BANK_NAME)_bench

mutants-eco: eco-sources
	signoff run signoff/$(ECO_TOP_NAME).toml --only mutants -j 8 -D eco_design=$(ECO_TOP_DESIGN) \
		--out build/signoff/$(ECO_TOP_NAME)_mutants
	signoff run signoff/$(ECO_BANK_NAME).toml --only mutants -j 8 --out build/signoff/$(ECO_BANK_NAME)_mutants

# The ECO bank's final DEF, and the top's synthesized netlist with the ECO
# bank's views
early-eco: eco-sources synth-top
	$(MAKE) -f flow/eco.mk final final-views
	signoff run signoff/$(ECO_BANK_NAME).toml --early $(ECO_BANK)/6_final.def --out build/signoff/$(ECO_BANK_NAME)_early
	signoff run signoff/$(ECO_TOP_NAME).toml --early build/dcache/synth.v -D eco_design=$(ECO_TOP_DESIGN) \
		-D bank_views=$(ECO_BANK_VIEWS) --out build/signoff/$(ECO_TOP_NAME)_early

# ----------------------------------------------------------------------------
# The project's checks on release 1.1
# ----------------------------------------------------------------------------

# The checks run unchanged in the tree of release 1.1, which reads rtl/ and
# tb/ from the patched copy. Their inputs are given as absolute paths, and
# their results go to build/eco.
ECO_CHECK = $(MAKE) -C $(ECO_TREE) -f checks/$(1).mk

eco-signoff-checks: eco-layout-top eco-tree
	$(call ECO_CHECK,checks) gating xprop probe-bench scan-shift scan-shift-top checks-cases \
		-o checks-inputs -o checks-bank-netlist -o checks-bank-final -o checks-top-place \
		CHECKS_BUILD=$(abspath $(ECO_BUILD)/checks) \
		CHECKS_BANK_NETLIST=$(abspath $(ECO_BANK_NETLIST)) CHECKS_BANK_FINAL=$(abspath $(ECO_BANK_NETLIST)) \
		CHECKS_TOP_DB=$(abspath $(ECO_TOP)/6_final.odb) CHECKS_TOP_NETLIST=$(abspath $(ECO_TOP)/6_final.v)

# IR of both levels reads each level's sign-off run of release 1.1.
eco-signoff-power: eco-layout-top eco-tree
	$(call ECO_CHECK,power) power-shares ir-share power-cases power-table power-slow \
		POWER_BUILD=$(abspath $(ECO_BUILD)/power) \
		POWER_TOP_DB=$(abspath $(ECO_TOP)/6_final.odb) POWER_TOP_SPEF=$(abspath $(ECO_TOP)/6_final.spef) \
		POWER_BANK_NETLIST=$(abspath $(ECO_BANK_NETLIST)) POWER_BANK_SPEF=$(abspath $(ECO_BANK_SPEF)) \
		POWER_BANK_LIB=$(abspath $(ECO_BANK_VIEWS)/dcache_bank_typ.lib) \
		IR_TOP_NAME=$(ECO_TOP_NAME) IR_BANK_NAME=$(ECO_BANK_RUN) \
		IR_TOP_REPORT=$(abspath $(ECO_TOP_SIGNOFF)/report.json) \
		IR_BANK_REPORT=$(abspath $(ECO_BANK_SIGNOFF)/report.json)

# Flat timing and the clock levels read the netlists and parasitics that
# each level's sign-off run of release 1.1 wrote.
eco-signoff-levels: eco-signoff-top eco-tree
	$(call ECO_CHECK,levels) flat-timing clock-levels tm2-spacing levels-cases \
		LEVELS_BUILD=$(abspath $(ECO_BUILD)/levels) \
		LEVELS_TOP_NETLIST=$(abspath $(ECO_TOP_SIGNOFF)/layout/final.v) \
		LEVELS_TOP_SPEF_slow=$(abspath $(ECO_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef) \
		LEVELS_TOP_SPEF_typ=$(abspath $(ECO_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef) \
		LEVELS_TOP_SPEF_fast=$(abspath $(ECO_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef) \
		LEVELS_TOP_SIGNOFF=$(abspath $(ECO_TOP_SIGNOFF)/report.json) \
		LEVELS_BANK_NETLIST=$(abspath $(ECO_BANK_SIGNOFF)/layout/final.v) \
		LEVELS_BANK_SPEF_DIR=$(abspath $(ECO_BANK_SIGNOFF)/parasitics) \
		LEVELS_BANK_SIGNOFF=$(abspath $(ECO_BANK_SIGNOFF)/report.json) \
		LEVELS_BANK_VIEWS=$(abspath $(ECO_BANK_VIEWS)) LEVELS_BANK_LEF=$(abspath $(ECO_BANK_LEF)) \
		LEVELS_TM2_LAYOUT=$(abspath $(ECO_TOP)/dcache.gds)

# March C- and the planted SRAM faults on the routed netlists of release 1.1
eco-signoff-mbist: eco-layout-top eco-tree
	$(call ECO_CHECK,mbist_final) mbist-final \
		MBIST_BUILD=$(abspath $(ECO_BUILD)/mbist_final) \
		MBIST_TOP_NETLIST=$(abspath $(ECO_TOP)/6_final.v) MBIST_BANK_NETLIST=$(abspath $(ECO_BANK_NETLIST))

# Every step of release 1.1 above; make signoff runs it with -k, past any
# failure
signoff-eco: eco-signoff-top eco-signoff-checks eco-signoff-power eco-signoff-levels eco-signoff-mbist

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

ECO_RELEASE        := 1.1
ECO_HANDOFF        ?= $(ECO_BUILD)/handoff
ECO_HANDOFF_CHECKS ?= $(ECO_BUILD)/handoff_checks
ECO_TOP_VIEWS      ?= $(ECO_TOP)/views
RELEASE_TOP_LEF    ?= $(RELEASE_TOP)/views/dcache.lef

# The release's view and hand-off rules, on the released top and the ECO
# bank. The top's final DEF and GDS of release 1.1 are eco_top.mk's, and
# are held as they are: top.mk would trace them back through the release's
# layout stages, which the ECO top's folder does not hold.
ECO_HANDOFF_MAKE = $(MAKE) -f flow/top.mk -o $(ECO_TOP)/6_final.def -o $(ECO_TOP)/dcache.gds \
	TOP_BUILD=$(ECO_TOP) TOP_VIEWS=$(ECO_TOP_VIEWS) BANK_VIEWS=$(ECO_BANK_VIEWS) \
	BANK_LEF=$(ECO_BANK_LEF) BANK_GDS=$(ECO_BANK_GDS) HANDOFF_BANK=$(ECO_BANK) \
	HANDOFF_BANK_SPEF=$(ECO_BANK)/extract/6_final_CORNER.spef HANDOFF=$(ECO_HANDOFF)

# The outline and pins are release 1.0's, so the top's abstract must equal
# release 1.0's byte for byte: $(call abstract_check,abstract,report)
abstract_check = \
	if cmp -s $(RELEASE_TOP_LEF) $(1); then \
		echo "PASS: abstract: $(1) equals $(RELEASE_TOP_LEF)" > $(2); \
	else \
		{ echo "FAIL: abstract: $(1) differs from $(RELEASE_TOP_LEF)"; diff $(RELEASE_TOP_LEF) $(1) | head -20; } > $(2); \
	fi; \
	cat $(2); grep -q '^PASS: abstract' $(2)

ABSTRACT_CASE := $(ECO_HANDOFF_CHECKS)/cases/abstract_pin_moved

# The memory pin order and the abstract are checked on the top of release
# 1.1 before its views go to ECO_HANDOFF, and an abstract with one memory
# pin moved must fail. The manifest names the release and its patch.
handoff-eco: eco-layout-top
	$(MAKE) -f checks/handoff.mk pin-order pin-order-cases \
		PIN_ORDER_DEF=$(ECO_TOP)/6_final.def HANDOFF_CHECKS=$(ECO_HANDOFF_CHECKS)
	$(MAKE) -f flow/top.mk $(RELEASE_TOP_LEF) TOP_BUILD=$(RELEASE_TOP)
	$(ECO_HANDOFF_MAKE) views
	@$(call abstract_check,$(ECO_TOP_VIEWS)/dcache.lef,$(ECO_HANDOFF_CHECKS)/abstract.txt)
	@mkdir -p $(dir $(ABSTRACT_CASE))
	@tclsh tests/cases/abstract_pin_moved.tcl $(ECO_TOP_VIEWS)/dcache.lef $(ABSTRACT_CASE).lef > $(ABSTRACT_CASE).make.log 2>&1 || \
		{ cat $(ABSTRACT_CASE).make.log; exit 1; }
	@if ( $(call abstract_check,$(ABSTRACT_CASE).lef,$(ABSTRACT_CASE).log) ) > /dev/null; then \
		echo "tests/cases/abstract_pin_moved.tcl: the check passed a bad abstract"; exit 1; fi
	@grep -q '^FAIL: abstract' $(ABSTRACT_CASE).log && grep -q '^> *RECT' $(ABSTRACT_CASE).log || \
		{ echo "tests/cases/abstract_pin_moved.tcl: the check did not show the moved pin"; cat $(ABSTRACT_CASE).log; exit 1; }
	@echo "tests/cases/abstract_pin_moved.tcl: rejected"
	@grep '^FAIL' $(ABSTRACT_CASE).log
	@rm -f $(ABSTRACT_CASE).lef
	@patch_sum=$$(sha256sum < $(ECO_PATCH)) || exit 1; \
	$(ECO_HANDOFF_MAKE) handoff HANDOFF_RELEASE="$(ECO_RELEASE), patch $(ECO_PATCH) sha256 $${patch_sum%% *}"
