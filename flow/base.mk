# ============================================================================
# base.mk : released layouts that a change in metal starts from
# ============================================================================

# Releases 2.1 and 2.2 change release 2.0 in metal alone. Their base is release
# 2.0's routed bank and top, rebuilt by the flow of that release's commit
# from its committed sources in a folder of their own, and held to the
# checksums that run release_6 recorded. An empty BASE_COMMIT lays every
# level out from the sources instead.
BASE_COMMIT ?= f72fccb
BASE_ROOT   ?= build/base
BASE_SOURCE := $(BASE_ROOT)/src
BASE_BANK   := $(BASE_SOURCE)/build/dcache_bank
BASE_TOP    := $(BASE_SOURCE)/build/dcache
BASE_SUMS   := $(BASE_ROOT)/base_sums.txt

# Release 2.0's final bank DEF, final top DEF and merged top GDS
define base_expected
34f1dfd53c3e8fcb1bbb0676853954030da5e13b6722009197f8982345e2dcb2  $(BASE_BANK)/6_final.def
3933c0c15f99a6ebf8afa2d9b3ca0a889dc80608bfa929c5ce95735002c6026b  $(BASE_TOP)/6_final.def
bfd343970c5b67afbdae2f4ff1519efbb3dc81cafee723670214b2ba37c3bbd0  $(BASE_TOP)/dcache.gds
endef
export base_expected

# The base is built once and checked on every call. The release's own
# make runs with none of this make's variables.
$(BASE_SUMS): FORCE
	@mkdir -p $(BASE_ROOT)
	@printf '%s\n' "$$base_expected" > $(BASE_ROOT)/base_expected.txt
	@if ! sha256sum --quiet -c $(BASE_ROOT)/base_expected.txt > /dev/null 2>&1; then \
		echo "Base: building release $(BASE_COMMIT)'s layouts in $(BASE_SOURCE)"; \
		rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) && \
		git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) && \
		env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEFILES $(MAKE) -C $(BASE_SOURCE) layout-top THREADS=$(THREADS) \
			> $(BASE_ROOT)/layout.log 2>&1 || { tail -20 $(BASE_ROOT)/layout.log; exit 1; }; \
	fi
	@sha256sum -c $(BASE_ROOT)/base_expected.txt > $@.new || \
		{ echo "Base: the rebuilt layouts differ from release $(BASE_COMMIT)'s"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "Base: release $(BASE_COMMIT)'s final bank DEF, final top DEF and merged top GDS have their recorded sums"

.PHONY: base
base: $(BASE_SUMS)
