# ============================================================================
# handoff.mk : memory pin order and integration tables of the routed top
# ============================================================================

.PHONY: pin-order pin-order-cases pin-outline pin-outline-cases swapped-def integration-tables

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

HANDOFF_CHECKS ?= build/handoff_checks
PIN_ORDER_DOC  ?= doc/memory_pin_order.rst
PIN_ORDER_DEF  ?= build/dcache/6_final.def
BANK_ABSTRACT  ?= build/dcache_bank/final/dcache_bank.lef
INTEGRATION    ?= doc/integration.rst
PIN_REFERENCE  ?= checks/reference/dcache_pins_1_0.txt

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

# One copy of the routed top with two neighbouring memory pins swapped
# serves the pin order check and the pin and outline check.
SWAPPED_DEF := $(HANDOFF_CHECKS)/cases/pin_order_swapped.def

swapped-def:
	@mkdir -p $(HANDOFF_CHECKS)/cases
	@tclsh tests/cases/pin_order_swapped.tcl $(PIN_ORDER_DEF) $(SWAPPED_DEF) \
		> $(HANDOFF_CHECKS)/cases/pin_order_swapped.make.log 2>&1 || \
		{ cat $(HANDOFF_CHECKS)/cases/pin_order_swapped.make.log; exit 1; }

# A layout with two memory pins swapped must fail, naming both.
pin-order-cases: swapped-def
	@if tclsh checks/pin_order.tcl $(PIN_ORDER_DOC) $(SWAPPED_DEF) \
		> $(HANDOFF_CHECKS)/cases/pin_order_swapped.log 2>&1; then \
		echo "tests/cases/pin_order_swapped.tcl: the check passed a bad layout"; exit 1; fi
	@for pin in 'mem_fill_data\[3\]' 'mem_fill_data\[4\]'; do \
		grep -q "^FAIL: pin order: $$pin is at" $(HANDOFF_CHECKS)/cases/pin_order_swapped.log || \
		{ echo "tests/cases/pin_order_swapped.tcl: the check did not name $$pin"; \
		  cat $(HANDOFF_CHECKS)/cases/pin_order_swapped.log; exit 1; }; \
	done
	@echo "tests/cases/pin_order_swapped.tcl: rejected"
	@grep '^FAIL' $(HANDOFF_CHECKS)/cases/pin_order_swapped.log

# ----------------------------------------------------------------------------
# Pins and outline against release 1.0
# ----------------------------------------------------------------------------

# Chip integration places every release where it placed release 1.0, so the
# top's outline and every pin shape must equal release 1.0's table.
pin-outline:
	@mkdir -p $(HANDOFF_CHECKS)
	@tclsh checks/pin_outline.tcl compare $(PIN_ORDER_DEF) $(PIN_REFERENCE) > $(HANDOFF_CHECKS)/pin_outline.log 2>&1; \
		status=$$?; cat $(HANDOFF_CHECKS)/pin_outline.log; \
		if [ $$status -ne 0 ] || ! grep -q '^PASS: pins and outline' $(HANDOFF_CHECKS)/pin_outline.log; then exit 1; fi

# The layout with two memory pins swapped must fail here too.
pin-outline-cases: swapped-def
	@if tclsh checks/pin_outline.tcl compare $(SWAPPED_DEF) $(PIN_REFERENCE) \
		> $(HANDOFF_CHECKS)/cases/pin_outline_swapped.log 2>&1; then \
		echo "tests/cases/pin_order_swapped.tcl: the pin and outline check passed a bad layout"; exit 1; fi
	@grep -q "^FAIL: pins and outline: released, not in .*: pin mem_fill_data\[3\] " $(HANDOFF_CHECKS)/cases/pin_outline_swapped.log || \
		{ echo "tests/cases/pin_order_swapped.tcl: the pin and outline check did not name the moved pin"; \
		  cat $(HANDOFF_CHECKS)/cases/pin_outline_swapped.log; exit 1; }
	@echo "tests/cases/pin_order_swapped.tcl: rejected by the pin and outline check"
	@grep '^FAIL' $(HANDOFF_CHECKS)/cases/pin_outline_swapped.log

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

# Rewrites the generated tables of the integration notes from the routed top
integration-tables:
	tclsh checks/integration_tables.tcl $(PIN_ORDER_DEF) $(BANK_ABSTRACT) $(INTEGRATION)
