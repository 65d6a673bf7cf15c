# ============================================================================
# handoff.mk : memory pin order and integration tables of the routed top
# ============================================================================

.PHONY: pin-order pin-order-cases integration-tables

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

HANDOFF_CHECKS ?= build/handoff_checks
PIN_ORDER_DOC  ?= doc/memory_pin_order.rst
PIN_ORDER_DEF  ?= build/dcache/6_final.def
BANK_ABSTRACT  ?= build/dcache_bank/final/dcache_bank.lef
INTEGRATION    ?= doc/integration.rst

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# The check reads the order from the document itself, so that the layout
# is held to what the memory controller's owner was given.
pin-order:
	@mkdir -p $(HANDOFF_CHECKS)
	@tclsh checks/pin_order.tcl $(PIN_ORDER_DOC) $(PIN_ORDER_DEF) > $(HANDOFF_CHECKS)/pin_order.log 2>&1; \
		status=$$?; cat $(HANDOFF_CHECKS)/pin_order.log; \
		if [ $$status -ne 0 ] || ! grep -q '^PASS: pin order' $(HANDOFF_CHECKS)/pin_order.log; then exit 1; fi

# A layout with two memory pins swapped must fail, naming both.
pin-order-cases:
	@mkdir -p $(HANDOFF_CHECKS)/cases
	@tclsh tests/cases/pin_order_swapped.tcl $(PIN_ORDER_DEF) $(HANDOFF_CHECKS)/cases/pin_order_swapped.def \
		> $(HANDOFF_CHECKS)/cases/pin_order_swapped.make.log 2>&1 || \
		{ cat $(HANDOFF_CHECKS)/cases/pin_order_swapped.make.log; exit 1; }
	@if tclsh checks/pin_order.tcl $(PIN_ORDER_DOC) $(HANDOFF_CHECKS)/cases/pin_order_swapped.def \
		> $(HANDOFF_CHECKS)/cases/pin_order_swapped.log 2>&1; then \
		echo "tests/cases/pin_order_swapped.tcl: the check passed a bad layout"; exit 1; fi
	@for pin in 'mem_fill_data\[3\]' 'mem_fill_data\[4\]'; do \
		grep -q "^FAIL: pin order: $$pin is at" $(HANDOFF_CHECKS)/cases/pin_order_swapped.log || \
		{ echo "tests/cases/pin_order_swapped.tcl: the check did not name $$pin"; \
		  cat $(HANDOFF_CHECKS)/cases/pin_order_swapped.log; exit 1; }; \
	done
	@echo "tests/cases/pin_order_swapped.tcl: rejected"
	@grep '^FAIL' $(HANDOFF_CHECKS)/cases/pin_order_swapped.log
	@rm -f $(HANDOFF_CHECKS)/cases/pin_order_swapped.def

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

# Rewrites the generated tables of the integration notes from the routed top
integration-tables:
	tclsh checks/integration_tables.tcl $(PIN_ORDER_DEF) $(BANK_ABSTRACT) $(INTEGRATION)
