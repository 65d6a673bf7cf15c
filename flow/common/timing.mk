# ============================================================================
# timing.mk : sign-off extraction and timing of routed stages
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PDK_ROOT       ?= /opt/pdk
EXTRACT_RULES  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TIMING_MODES   ?= func shift mbist
TIMING_CORNERS ?= slow fast

# Extraction and timing run in OpenROAD from the stage's DEF, as sign-off
# runs them; tools/README.rst gives the reason. The log takes standard
# output, where a script's error is printed, and a run that fails shows its
# end: $(call OPENROAD_CMD,script,log)
OPENROAD_CMD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
               || { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A file of the inputs' sums, rewritten only when one of them changes, so
# that a run is made again on a change of content alone.
define timing_sums
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# One extraction a stage, written once for each corner:
# $(call stage_extraction,folder,stage,lefs)
define stage_extraction
$$(eval $$(call timing_sums,$(1)/extract/$(2).sums,flow/common/extract.tcl $(1)/$(2).def $(3) $(EXTRACT_RULES)))

$(1)/extract/$(2)_slow.spef: $(1)/extract/$(2).sums
	NUM_THREADS=$(THREADS) EXTRACT_LEFS="$(3)" EXTRACT_DEF=$(1)/$(2).def \
	EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$(1)/extract/$(2) \
	$$(call OPENROAD_CMD,flow/common/extract.tcl,$(1)/extract/$(2).log)

$(1)/extract/$(2)_typ.spef $(1)/extract/$(2)_fast.spef: $(1)/extract/$(2)_slow.spef ;
endef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# One mode and corner a session:
# $(call stage_timing,folder,stage,lefs,sdc,mode,corner,libs,settings)
define stage_timing
$$(eval $$(call timing_sums,$(1)/timing/$(2)/$(5)_$(6).sums,flow/common/timing.tcl $(1)/$(2).def $(1)/extract/$(2)_$(6).spef $(3) $(4) $(7)))

$(1)/timing/$(2)/$(5)_$(6)/summary.txt: $(1)/timing/$(2)/$(5)_$(6).sums
	NUM_THREADS=$(THREADS) TIMING_LIBS="$(7)" TIMING_LEFS="$(3)" TIMING_DEF=$(1)/$(2).def \
	TIMING_SPEF=$(1)/extract/$(2)_$(6).spef TIMING_SDC=$(4) TIMING_MODE=$(5) TIMING_CORNER=$(6) \
	TIMING_REPORTS=$(1)/timing/$(2)/$(5)_$(6) $(8) \
	$$(call OPENROAD_CMD,flow/common/timing.tcl,$(1)/timing/$(2)/$(5)_$(6).log)
endef

# Every mode and corner of a stage: $(call stage_summaries,folder,stage)
stage_summaries = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(1)/timing/$(2)/$(mode)_$(corner)/summary.txt))

# The worst setup and hold of each, as one table: $(call timing_table,folder,stage)
timing_table = @echo "Timing of $(2), sign-off extraction:"; \
               head -1 $(firstword $(call stage_summaries,$(1),$(2))); \
               for file in $(call stage_summaries,$(1),$(2)); do sed -n '2,3p' $$file; done
