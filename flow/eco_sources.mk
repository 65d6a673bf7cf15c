# ============================================================================
# eco_sources.mk : paths and patched sources of release 1.1
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Release 1.0, as the frozen flow builds it
RELEASE_TOP  ?= build/dcache
RELEASE_BANK ?= build/dcache_bank

# Release 1.1: the RTL and bench change, the patched copy of the sources,
# the ECO bank and the top
ECO_PATCH        ?= eco/bounded_refusals.patch
ECO_BUILD        ?= build/eco
ECO_SOURCE       ?= $(ECO_BUILD)/src
ECO_BANK         ?= $(ECO_BUILD)/dcache_bank
ECO_BANK_VIEWS   ?= $(ECO_BANK)/final
ECO_BANK_LEF     ?= $(ECO_BANK_VIEWS)/dcache_bank.lef
ECO_BANK_GDS     ?= $(ECO_BANK)/6_final.gds
ECO_BANK_NETLIST ?= $(ECO_BANK)/6_final.v
ECO_BANK_SPEF    ?= $(ECO_BANK)/6_final.spef
ECO_TOP          ?= $(ECO_BUILD)/dcache

# Design descriptions of release 1.1, whose files are those of the copy
ECO_TOP_DESIGN  ?= $(ECO_BUILD)/dcache.json
ECO_BANK_DESIGN ?= $(ECO_BUILD)/dcache_bank.json

# Sign-off configurations of release 1.1, and each one's run folder
ECO_TOP_NAME     ?= dcache_eco
ECO_BANK_NAME    ?= dcache_bank_eco
# The bank's configuration names itself as a variant of the bank, and its
# reports carry that name
ECO_BANK_RUN     ?= dcache_bank-eco
ECO_TOP_SIGNOFF  ?= build/signoff/$(ECO_TOP_NAME)
ECO_BANK_SIGNOFF ?= build/signoff/$(ECO_BANK_NAME)

# Sources of release 1.1 with the repository's checks, scripts and tests
# beside them, where the project's checks run unchanged
ECO_TREE ?= $(ECO_BUILD)/tree

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

ECO_SOURCE_FOLDERS := rtl tb designs
ECO_SOURCE_INPUTS  := $(ECO_PATCH) design.json $(shell find $(ECO_SOURCE_FOLDERS) -type f | sort)

.PHONY: FORCE eco-sources eco-tree

# A file of the inputs' sums, rewritten only when one of them changes
$(ECO_BUILD)/src.sums: $(ECO_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patch must apply whole: a hunk that fails or a file that it names
# outside the copy stops the rule.
$(ECO_SOURCE)/patch.log: $(ECO_BUILD)/src.sums
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_FOLDERS) design.json $(ECO_SOURCE)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) > $(ECO_SOURCE)/patch.new 2>&1 \
		|| { cat $(ECO_SOURCE)/patch.new; exit 1; }
	@if find $(ECO_SOURCE) -name '*.rej' | grep -q .; then echo "eco: rejected hunks in $(ECO_SOURCE)"; exit 1; fi
	mv $(ECO_SOURCE)/patch.new $@

$(ECO_TOP_DESIGN): $(ECO_SOURCE)/patch.log flow/eco_design.py
	python3 flow/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@ --covers rtl

$(ECO_BANK_DESIGN): $(ECO_SOURCE)/patch.log flow/eco_design.py
	python3 flow/eco_design.py $(ECO_SOURCE)/designs/dcache_bank.json $(ECO_SOURCE) $@ --covers rtl/lib rtl/bank

eco-sources: $(ECO_TOP_DESIGN) $(ECO_BANK_DESIGN)

# ----------------------------------------------------------------------------
# Tree for the project's checks
# ----------------------------------------------------------------------------

# The checks read rtl/ and tb/ from their working folder, and one of them
# copies rtl/ to plant its bad cases, so both are real copies here and the
# rest are links to the repository.
ECO_TREE_LINKS := checks constraints doc flow model signoff tests tools

$(ECO_TREE)/patch.log: $(ECO_SOURCE)/patch.log
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_SOURCE_FOLDERS) design.json) $(ECO_TREE)/
	for entry in $(ECO_TREE_LINKS); do ln -s $(CURDIR)/$$entry $(ECO_TREE)/$$entry; done
	cp $< $@

eco-tree: $(ECO_TREE)/patch.log
