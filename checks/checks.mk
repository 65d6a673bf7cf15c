# ============================================================================
# checks.mk : clock gating, reset and scan shift checks
# ============================================================================

include tools/tools.mk
include rtl/sources.mk
include checks/flops.mk

.PHONY: gating xprop probe-bench scan-shift scan-shift-top checks-cases checks-inputs \
        checks-bank-netlist checks-bank-final checks-top-place

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD  ?= build/checks
CHECKS_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LEFDIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Placed bank netlist with its stitched chains, and the placed top
CHECKS_BANK_NETLIST ?= build/dcache_bank_equiv/3_place.v
CHECKS_TOP_DB       ?= build/dcache/5_place.odb

# Netlists of the top's shift check: the top's own, whose banks are cells,
# and the routed bank that fills them
CHECKS_TOP_NETLIST  ?= build/dcache/5_place.v
CHECKS_BANK_FINAL   ?= build/dcache_bank/6_final.v

CHECKS_RTL := $(RTL_ALL)

# Kit models: SRAM behaviour, and the cells as libraries
CHECKS_SRAM_MODELS := $(KIT_SRAM_MODELS)
CHECKS_CELL_MODELS := $(KIT_CELL_MODELS)

# The tag SRAM's LEF is in the kit alone.
CHECKS_BANK_LEFS := $(CHECKS_LEFDIR)/sg13g2_tech.lef \
                    $(CHECKS_LEFDIR)/sg13g2_stdcell.lef \
                    $(CHECKS_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                    $(CHECKS_LEFDIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Inputs come from the bank and top flows, which rebuild only on a change.
checks-inputs: checks-bank-netlist checks-top-place

checks-bank-netlist:
	$(MAKE) -f flow/bank.mk $(CHECKS_BANK_NETLIST)

checks-bank-final:
	$(MAKE) -f flow/bank.mk final

checks-top-place:
	$(MAKE) -f flow/top.mk place

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Target from "Vestryn-DC Data Cache: Specification", section 1. A bank
# flop behind the root gate alone does not count as gated.
GATING_LIMIT := 90

# $(call gating_run,design,top,log)
gating_run = GATING_DESIGN=$(1) GATING_TOP=$(2) GATING_LIMIT=$(GATING_LIMIT) GATING_SPARES=$(SPARE_PREFIX) \
             GATING_LEFS="$(CHECKS_BANK_LEFS)" \
             $(call PNR_CMD,checks/gating.tcl,$(3)) > /dev/null 2>&1

gating: checks-inputs
	@mkdir -p $(CHECKS_BUILD)/gating
	@status=0; \
	for level in dcache_bank:$(CHECKS_BANK_NETLIST) dcache:$(CHECKS_TOP_DB); do \
		top=$${level%%:*}; log=$(CHECKS_BUILD)/gating/$$top.log; \
		$(call gating_run,$${level#*:},$$top,$$log) || status=1; \
		grep -E '^(Clock gating|  |PASS|FAIL)' $$log || tail -3 $$log; \
		grep -q '^PASS: clock gating' $$log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XPROP_BENCH  := checks/xprop_tb.sv
XPROP_PREFIX ?=

# $(call xprop_files,rtl folder prefix,file list)
define xprop_files
	@mkdir -p $(dir $(2))
	@{ for file in $(CHECKS_RTL); do echo $(1)$$file; done; \
	   for file in $(CHECKS_SRAM_MODELS) $(CHECKS_CELL_MODELS) $(XPROP_BENCH); do echo $$file; done; } > $(2)
endef

# Only a run that prints its pass line passes.
xprop:
	$(call xprop_files,$(XPROP_PREFIX),$(CHECKS_BUILD)/xprop/files.f)
	@$(call CHECK_SIM_CMD,$(CHECKS_BUILD)/xprop/files.f,xprop_tb) \
		> $(CHECKS_BUILD)/xprop/sim.log 2>&1; status=$$?; \
	grep 'XPROP' $(CHECKS_BUILD)/xprop/sim.log | head -40; \
	test $$status -eq 0 && grep -qx 'XPROP PASS' $(CHECKS_BUILD)/xprop/sim.log

# ----------------------------------------------------------------------------
# Probe bench
# ----------------------------------------------------------------------------

# The testbench's runs that look inside the design: planted SRAM faults, the
# bank gates shut in idle, and the crossing's situations reached. The
# sign-off bench may not reach inside, so these run here.
PROBE_BENCH := tb/dcache_tb_pkg.sv tb/cache_model.sv tb/memory_model.sv tb/ahb_master.sv \
               tb/jtag_driver.sv tb/dcache_tb.sv tb/cover_point.sv tb/clock_gate_probe.sv \
               tb/bank_bist_probe.sv tb/sram_port_probe.sv tb/crossing_cover.sv tb/dcache_probe_tb.sv
PROBE_TESTS := idle crossing resets mbist bist_faults

# The simulator ends with status 0 on a failed run too, so only the pass
# line counts.
probe-bench:
	@mkdir -p $(CHECKS_BUILD)/probe
	@for file in $(CHECKS_RTL) $(CHECKS_SRAM_MODELS) $(CHECKS_CELL_MODELS) $(PROBE_BENCH); do echo $$file; done \
		> $(CHECKS_BUILD)/probe/files.f
	@for test in $(PROBE_TESTS); do \
		$(call CHECK_SIM_CMD,$(CHECKS_BUILD)/probe/files.f,dcache_probe_tb,+test=$$test) \
			> $(CHECKS_BUILD)/probe/$$test.log 2>&1; \
		if grep -qx 'BENCH PASS' $(CHECKS_BUILD)/probe/$$test.log; then \
			echo "probe $$test: pass"; \
		else \
			echo "probe $$test: FAIL"; grep -m 5 -E 'ERROR|FAIL' $(CHECKS_BUILD)/probe/$$test.log; exit 1; \
		fi; \
	done

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_BENCH := checks/scan_shift_tb.sv

# $(call scan_run,netlist,folder)
define scan_run
	@mkdir -p $(2)
	@for file in $(CHECKS_SRAM_MODELS) $(CHECKS_CELL_MODELS) $(1) $(SCAN_BENCH); do echo $$file; done > $(2)/files.f
	@$(call NETLIST_SIM_CMD,$(2)/files.f,scan_shift_tb,+flops=$(call scan_flops,$(1))) \
		> $(2)/sim.log 2>&1; echo $$? > $(2)/status
endef

scan-shift: checks-bank-netlist
	$(call scan_run,$(CHECKS_BANK_NETLIST),$(CHECKS_BUILD)/scan)
	@grep 'SCAN' $(CHECKS_BUILD)/scan/sim.log; \
	test "$$(cat $(CHECKS_BUILD)/scan/status)" = 0 && grep -qx 'SCAN PASS' $(CHECKS_BUILD)/scan/sim.log


# $(call scan_top_run,top netlist,bank netlist,folder)
define scan_top_run
	@mkdir -p $(3)
	@for file in $(1) $(2); do test -s $$file || { echo "scan-shift-top: no netlist $$file"; exit 1; }; done
	@for file in $(CHECKS_SRAM_MODELS) $(CHECKS_CELL_MODELS) $(2) $(1) $(SCAN_BENCH); do echo $$file; done > $(3)/files.f
	@$(call NETLIST_SIM_CMD,$(3)/files.f,scan_shift_tb,+define+SCAN_TOP +flops=$(call scan_top_flops,$(1),$(2))) \
		> $(3)/sim.log 2>&1; echo $$? > $(3)/status
endef

scan-shift-top: checks-bank-final checks-top-place
	$(call scan_top_run,$(CHECKS_TOP_NETLIST),$(CHECKS_BANK_FINAL),$(CHECKS_BUILD)/scan_top)
	@grep 'SCAN' $(CHECKS_BUILD)/scan_top/sim.log; \
	test "$$(cat $(CHECKS_BUILD)/scan_top/status)" = 0 && grep -qx 'SCAN PASS' $(CHECKS_BUILD)/scan_top/sim.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case in tests/cases makes a bad input that its check must reject,
# with the check's own failure line.
CHECKS_CASES := $(CHECKS_BUILD)/cases

checks-cases: checks-bank-netlist checks-bank-final checks-top-place
	@mkdir -p $(CHECKS_CASES)
	@for case in tests/cases/gating_*.tcl; do \
		name=$$(basename $$case .tcl); \
		tclsh $$case $(CHECKS_BANK_NETLIST) $(CHECKS_CASES)/$$name.v || exit 1; \
		if $(call gating_run,$(CHECKS_CASES)/$$name.v,dcache_bank,$(CHECKS_CASES)/$$name.log); then \
			echo "$$case: the check passed a bad netlist"; exit 1; \
		fi; \
		grep -q '^FAIL: clock gating' $(CHECKS_CASES)/$$name.log || { echo "$$case: the check did not run"; exit 1; }; \
		echo "$$case: rejected"; grep '^FAIL' $(CHECKS_CASES)/$$name.log; \
	done
	@for case in tests/cases/xprop_*.patch; do \
		name=$$(basename $$case .patch); \
		rm -rf $(CHECKS_CASES)/$$name; mkdir -p $(CHECKS_CASES)/$$name; \
		cp -r rtl $(CHECKS_CASES)/$$name/; \
		patch -p1 -s -d $(CHECKS_CASES)/$$name < $$case || exit 1; \
		$(MAKE) -s -f checks/checks.mk xprop CHECKS_BUILD=$(CHECKS_CASES)/$$name XPROP_PREFIX=$(CHECKS_CASES)/$$name/ \
			> $(CHECKS_CASES)/$$name.log 2>&1 && { echo "$$case: the check passed a bad design"; exit 1; }; \
		grep -q 'XPROP FAIL' $(CHECKS_CASES)/$$name.log || { echo "$$case: the check did not run"; exit 1; }; \
		echo "$$case: rejected"; grep -m 3 '^XPROP' $(CHECKS_CASES)/$$name.log; \
	done
	@for case in tests/cases/scan_link_*.tcl; do \
		name=$$(basename $$case .tcl); \
		tclsh $$case $(CHECKS_BANK_NETLIST) $(CHECKS_CASES)/$$name.v u_responses || exit 1; \
		$(MAKE) -s -f checks/checks.mk scan-shift -o checks-bank-netlist \
			CHECKS_BUILD=$(CHECKS_CASES)/$$name CHECKS_BANK_NETLIST=$(CHECKS_CASES)/$$name.v \
			> $(CHECKS_CASES)/$$name.log 2>&1 && { echo "$$case: the check passed a bad netlist"; exit 1; }; \
		grep -q 'SCAN FAIL' $(CHECKS_CASES)/$$name.log || { echo "$$case: the check did not run"; exit 1; }; \
		echo "$$case: rejected"; grep '^SCAN' $(CHECKS_CASES)/$$name.log; \
	done
# Top cases: the AHB registers are on the hclk chain, the miss queue on a clk_core chain
	@for item in scan_link_cut:u_ahb scan_link_skipped:u_miss_queue scan_top_domain_mixed:; do \
		case=tests/cases/$${item%%:*}.tcl; \
		name=top_$${item%%:*}; \
		tclsh $$case $(CHECKS_TOP_NETLIST) $(CHECKS_CASES)/$$name.v $${item#*:} || exit 1; \
		$(MAKE) -s -f checks/checks.mk scan-shift-top -o checks-bank-final -o checks-top-place \
			CHECKS_BUILD=$(CHECKS_CASES)/$$name CHECKS_TOP_NETLIST=$(CHECKS_CASES)/$$name.v \
			CHECKS_BANK_FINAL=$(CHECKS_BANK_FINAL) \
			> $(CHECKS_CASES)/$$name.log 2>&1 && { echo "$$case: the check passed a bad netlist"; exit 1; }; \
		grep -q 'SCAN FAIL' $(CHECKS_CASES)/$$name.log && grep -q 'flops on the chains' $(CHECKS_CASES)/$$name.log \
			|| { echo "$$case: the check did not run"; exit 1; }; \
		echo "$$case: rejected"; grep '^SCAN' $(CHECKS_CASES)/$$name.log | grep -v ' 0 differ, 0 unknown$$'; \
	done
