# ============================================================================
# eco_sources.mk : folders and patched sources of a bank ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Change and base
# ----------------------------------------------------------------------------

# An ECO names its RTL and bench change, and the sha256 of the released
# routed bank's final DEF that it starts from. The flow rebuilds that bank
# from the committed sources, and the ECO stops unless the rebuilt DEF has
# the recorded sum.
ECO_PATCH      ?=
ECO_BASE       ?= build/dcache_bank
ECO_BASE_SHA256 ?=

ifeq ($(strip $(ECO_PATCH)),)
$(error eco: name the change, ECO_PATCH=eco/NAME.patch)
endif
ifeq ($(strip $(ECO_BASE_SHA256)),)
$(error eco: give the released bank's final DEF sum, ECO_BASE_SHA256=...)
endif

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

ECO_ROOT   ?= build/eco
ECO_SOURCE := $(ECO_ROOT)/src
ECO_BANK   := $(ECO_ROOT)/dcache_bank
ECO_TREE   := $(ECO_ROOT)/tree

# Design descriptions whose files are those of the copy
ECO_TOP_DESIGN  := $(ECO_ROOT)/dcache.json
ECO_BANK_DESIGN := $(ECO_ROOT)/dcache_bank.json

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

ECO_SOURCE_FOLDERS := rtl tb designs
ECO_SOURCE_INPUTS  := $(ECO_PATCH) design.json $(shell find $(ECO_SOURCE_FOLDERS) -type f | sort)

.PHONY: FORCE eco-sources eco-tree

# A file of the inputs' sums, rewritten only when one of them changes
$(ECO_ROOT)/src.sums: $(ECO_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patch must apply whole: a hunk that fails or a file that it names
# outside the copy stops the rule.
$(ECO_SOURCE)/patch.log: $(ECO_ROOT)/src.sums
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
